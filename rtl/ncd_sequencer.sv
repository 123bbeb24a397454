module ncd_sequencer #(
  parameter int LANES = 64
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              control_run,
  input  logic [4:0]        layer_count,
  input  logic [9:0]        latent_addr,
  input  logic [15:0][9:0]  context_addr,
  input  logic [15:0][7:0]  context_words,
  input  logic [15:0]       context_hidden,
  input  logic [15:0][1:0]  layer_kind,
  input  logic [15:0][1:0]  layer_func,
  input  logic [15:0][2:0]  layer_taps,
  input  logic [15:0][3:0]  layer_stride,
  input  logic [15:0][3:0]  layer_groups,
  input  logic [15:0][9:0]  layer_rate,
  input  logic [15:0][9:0]  layer_a_base,
  input  logic [15:0][3:0]  layer_a_vec,
  input  logic [15:0][9:0]  layer_a_ring,
  input  logic [15:0][9:0]  layer_b_base,
  input  logic [15:0][3:0]  layer_b_vec,
  input  logic [15:0][9:0]  layer_out_base,
  input  logic [15:0][9:0]  layer_out_ring,
  input  logic [15:0][3:0]  layer_out_len_log2,
  input  logic [15:0][15:0] layer_mult,
  input  logic [15:0][4:0]  layer_shift,
  input  logic [15:0][10:0] layer_wbase,
  input  logic [15:0][6:0]  layer_samples,
  output logic              frame_busy,
  output logic              frame_done,

  input  logic [63:0]       pending,
  input  logic [63:0]       fresh,
  output logic              take_valid,
  output logic [5:0]        take_call,
  input  logic              take_ok,
  input  logic [47:0]       take_indices,
  output logic              fresh_clear,
  output logic [5:0]        fresh_call,

  output logic              state_valid,
  output logic              state_write,
  output logic [5:0]        state_call,
  output logic [4:0]        state_word,
  output logic [1:0]        state_slice,
  output logic [255:0]      state_wdata,
  input  logic [63:0]       state_rdata,

  output logic              gather_start,
  output logic [47:0]       gather_indices,
  input  logic              gather_word_valid,
  input  logic [63:0]       gather_word,

  output logic              ctl_write_valid,
  output logic [9:0]        ctl_write_addr,
  output logic [63:0]       ctl_write_data,
  output logic              ctl_read_valid,
  output logic [9:0]        ctl_read_addr,
  input  logic [63:0]       ctl_read_data,
  input  logic              ctl_read_data_valid,
  input  logic              commit_valid,
  input  logic [3:0]        commit_layer,

  output logic              hidden_write_valid,
  output logic [2:0]        hidden_write_index,
  output logic [63:0]       hidden_write_data,

  output logic              desc_valid,
  output logic [3:0]        desc_layer,
  output logic [1:0]        desc_kind,
  output logic [1:0]        desc_func,
  output logic [15:0]       desc_mult,
  output logic [4:0]        desc_shift,
  output logic [3:0]        desc_group,
  output logic              desc_last_group,
  output logic [9:0]        desc_out_addr,
  output logic [9:0]        desc_ring_base,
  output logic [9:0]        desc_ring_end,
  output logic [6:0]        desc_samples,

  output logic              issue_valid,
  output logic [10:0]       issue_weight_row,
  output logic [9:0]        issue_act_addr,
  output logic [2:0]        issue_act_byte,
  output logic              issue_act_fetch,
  output logic              issue_first,
  output logic              issue_last,

  output logic              frame_start,
  output logic [5:0]        frame_call,
  input  logic [7:0]        pcm_credit_words,
  input  logic              pcm_word_valid
);

  localparam logic [1:0] KIND_GRU = 2'd1;
  localparam logic [1:0] KIND_PCM = 2'd2;

  localparam int DRAIN = LANES / 4;
  localparam int GROUP_WORDS = LANES / 8;
  localparam logic [4:0] SHORT_PAD = (DRAIN > 8) ? 5'(DRAIN - 8) : 5'd0;

  typedef enum logic [2:0] {
    F_IDLE,
    F_TAKE,
    F_CHECK,
    F_GATHER,
    F_LOAD,
    F_RUN,
    F_STORE,
    F_FLUSH
  } frame_state_t;

  typedef enum logic [1:0] {
    E_IDLE,
    E_PAD,
    E_COL
  } engine_state_t;

  function automatic logic [6:0] lowest_set(input logic [63:0] bits);
    logic [63:0]      valid;
    logic [63:0][5:0] index;
    valid = bits;
    index = '0;
    for (int k = 0; k < 6; k++) begin
      for (int n = 0; n < (32 >> k); n++) begin
        index[n] = valid[2*n] ? index[2*n] : (index[2*n+1] | 6'(1 << k));
        valid[n] = valid[2*n] | valid[2*n+1];
      end
    end
    return {valid[0], index[0]};
  endfunction

  function automatic logic [4:0] highest_set(input logic [15:0] bits);
    logic [15:0]      valid;
    logic [15:0][3:0] index;
    valid = bits;
    index = '0;
    for (int k = 0; k < 4; k++) begin
      for (int n = 0; n < (8 >> k); n++) begin
        index[n] = valid[2*n+1] ? (index[2*n+1] | 4'(1 << k)) : index[2*n];
        valid[n] = valid[2*n] | valid[2*n+1];
      end
    end
    return {valid[0], index[0]};
  endfunction

  frame_state_t  frame_state;
  engine_state_t engine_state;

  logic [5:0]  call;
  logic [5:0]  last_call;
  logic [1:0]  gather_count;
  logic        load_zero;

  // round robin over the pending table
  logic [63:0] rr_above;
  logic [63:0] rr_high;
  logic [63:0] rr_search;
  logic [6:0]  rr_lowest;
  logic        candidate_valid;
  logic [5:0]  candidate;

  always_comb begin
    for (int c = 0; c < 64; c++) begin
      rr_above[c] = (6'(c) > last_call);
    end
  end

  assign rr_high = pending & rr_above;
  assign rr_lowest = lowest_set(rr_search);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rr_search <= '0;
      candidate_valid <= 1'b0;
    end else begin
      rr_search <= (rr_high != '0) ? rr_high : pending;
      candidate_valid <= rr_lowest[6];
    end
  end

  always_ff @(posedge clk) begin
    candidate <= rr_lowest[5:0];
  end

  // context run iterator, shared by state load and store
  logic       iter_active;
  logic       iter_fetch;
  logic [3:0] iter_run;
  logic [7:0] iter_word;
  logic [7:0] iter_image;
  logic [7:0] run_words;
  logic [9:0] run_addr;
  logic       run_hidden;
  logic       iter_emit;
  logic       iter_start;

  assign iter_emit = iter_active && !iter_fetch && iter_word != run_words && !iter_image[7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iter_active <= 1'b0;
    end else if (iter_start) begin
      iter_active <= 1'b1;
    end else if (iter_active && !iter_fetch && !iter_emit && (iter_run == 4'd15 || iter_image[7])) begin
      iter_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (iter_start) begin
      iter_fetch <= 1'b1;
      iter_run <= '0;
      iter_image <= '0;
    end else if (iter_fetch) begin
      iter_fetch <= 1'b0;
      iter_word <= '0;
      run_words <= context_words[iter_run];
      run_addr <= context_addr[iter_run];
      run_hidden <= context_hidden[iter_run];
    end else if (iter_emit) begin
      iter_word <= iter_word + 8'd1;
      iter_image <= iter_image + 8'd1;
    end else if (iter_active) begin
      iter_fetch <= 1'b1;
      iter_run <= iter_run + 4'd1;
    end
  end

  // state load delay line
  // four stages from the iterator to state_rdata (request, macro, pair register, output register)
  localparam int LOAD_DEPTH = 4;

  logic [LOAD_DEPTH-1:0]       load_valid;
  logic [LOAD_DEPTH-1:0][9:0]  load_addr;
  logic [LOAD_DEPTH-1:0]       load_hidden;
  logic [LOAD_DEPTH-1:0][2:0]  load_index;
  logic                        load_data_valid;

  assign load_data_valid = load_valid[LOAD_DEPTH-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= '0;
    end else begin
      load_valid <= {load_valid[LOAD_DEPTH-2:0], iter_emit && frame_state == F_LOAD};
    end
  end

  always_ff @(posedge clk) begin
    load_addr <= {load_addr[LOAD_DEPTH-2:0], run_addr + 10'(iter_word)};
    load_hidden <= {load_hidden[LOAD_DEPTH-2:0], run_hidden};
    load_index <= {load_index[LOAD_DEPTH-2:0], iter_word[2:0]};
  end

  // state store assembly
  logic [7:0]       store_received;
  logic [3:0][63:0] store_buffer;

  assign state_wdata = store_buffer;

  always_ff @(posedge clk) begin
    if (ctl_read_data_valid) begin
      store_buffer[store_received[1:0]] <= ctl_read_data;
    end
  end

  // layer table select, shared by the frame init loop and step setup
  logic        init_active;
  logic [4:0]  init_index;
  logic [3:0]  select;
  logic [3:1]  stage_valid;
  logic [3:1]  stage_init;
  logic [3:0]  select_2;
  logic [3:0]  select_3;
  logic        stage_4;

  logic [1:0]  cur_kind;
  logic [1:0]  cur_func;
  logic [2:0]  cur_taps;
  logic [3:0]  cur_stride;
  logic [3:0]  cur_groups;
  logic [9:0]  cur_a_base;
  logic [3:0]  cur_a_vec;
  logic [9:0]  cur_a_ring;
  logic [9:0]  cur_b_base;
  logic [3:0]  cur_b_vec;
  logic [9:0]  cur_out_base;
  logic [9:0]  cur_out_ring;
  logic [3:0]  cur_out_len_log2;
  logic [15:0] cur_mult;
  logic [4:0]  cur_shift;
  logic [10:0] cur_wbase;
  logic [6:0]  cur_samples;
  logic [2:0]  cur_next_taps;
  logic [9:0]  cur_read;
  logic [9:0]  cur_write;
  logic        cur_gru;
  logic [4:0]  cur_step_vectors;

  logic [15:0][9:0]  read_pointer;
  logic [15:0][9:0]  write_pointer;
  logic [15:0][9:0]  steps_issued;
  logic [15:0][10:0] vectors_done;
  logic [15:0][12:0] room_need;
  logic [15:0][4:0]  step_vectors;
  logic [15:0]       ready;
  logic [15:0]       remaining;
  logic [4:0]        best;
  logic              pick;
  logic              engine_idle;

  logic        commit_seen;
  logic [3:0]  commit_seen_layer;
  logic [5:0]  steps_in_flight;
  logic [10:0] pcm_outstanding;
  logic [7:0]  pcm_step_samples;
  logic        pcm_ok;
  logic [1:0]  pcm_word_seen;
  logic        frame_finished;

  logic [10:0] init_sum;
  logic [6:0]  init_product;
  logic [12:0] out_len;

  logic [10:0] a_end;
  logic [10:0] b_end;
  logic [10:0] out_end;
  logic [7:0]  a_words;
  logic [4:0]  b_words;
  logic [7:0]  step_words;
  logic [3:0]  group_stride;
  logic [10:0] read_raw;
  logic [10:0] write_raw;
  logic [10:0] b_raw;
  logic [4:0]  pad;
  logic [9:0]  b_start;

  assign pick = frame_state == F_RUN && engine_idle && best[4];
  assign best = highest_set(ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b0;
      init_index <= '0;
      stage_valid <= '0;
      stage_4 <= 1'b0;
    end else begin
      if (frame_state == F_CHECK && take_ok) begin
        init_active <= 1'b1;
        init_index <= '0;
      end else if (init_active) begin
        init_index <= init_index + 5'd1;
        if (init_index == 5'd15) begin
          init_active <= 1'b0;
        end
      end
      stage_valid <= {stage_valid[2:1], init_active || pick};
      stage_4 <= stage_valid[3] && !stage_init[3];
    end
  end

  always_ff @(posedge clk) begin
    if (init_active) begin
      select <= init_index[3:0];
    end else if (pick) begin
      select <= best[3:0];
    end
    stage_init <= {stage_init[2:1], init_active};
    select_2 <= select;
    select_3 <= select_2;
  end

  // stage 1, layer fields of the selected layer; layer 0 reads the latent vector
  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      cur_kind <= layer_kind[select];
      cur_func <= layer_func[select];
      cur_taps <= (select == 4'd0) ? 3'd0 : layer_taps[select];
      cur_stride <= layer_stride[select];
      cur_groups <= layer_groups[select];
      cur_a_base <= (select == 4'd0) ? latent_addr : layer_a_base[select];
      cur_a_vec <= (select == 4'd0) ? 4'd3 : layer_a_vec[select];
      cur_a_ring <= (select == 4'd0) ? 10'd4 : layer_a_ring[select];
      cur_b_base <= layer_b_base[select];
      cur_b_vec <= layer_b_vec[select];
      cur_out_base <= layer_out_base[select];
      cur_out_ring <= layer_out_ring[select];
      cur_out_len_log2 <= layer_out_len_log2[select];
      cur_mult <= layer_mult[select];
      cur_shift <= layer_shift[select];
      cur_wbase <= layer_wbase[select];
      cur_samples <= layer_samples[select];
      cur_next_taps <= (select == 4'd15) ? 3'd0 : layer_taps[select + 4'd1];
      cur_read <= read_pointer[select];
      cur_write <= write_pointer[select];
    end
  end

  assign cur_gru = cur_kind == KIND_GRU;
  assign cur_step_vectors = cur_gru ? 5'd1 : 5'(cur_stride) + 5'd1;
  assign out_len = (cur_out_len_log2 > 4'd11) ? 13'd2048 : 13'd1 << cur_out_len_log2;

  // stage 2, step geometry
  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      init_sum <= (cur_taps == 3'd0) ? 11'(cur_a_base) : 11'(cur_a_base) + 11'(cur_a_ring);
      init_product <= 7'(cur_taps) * (7'(cur_a_vec) + 7'd1);
      a_end <= 11'(cur_a_base) + 11'(cur_a_ring);
      b_end <= 11'(cur_b_base) + 11'(cur_out_ring);
      out_end <= 11'(cur_out_base) + 11'(cur_out_ring);
      a_words <= (8'(cur_taps) + 8'd1) * (8'(cur_a_vec) + 8'd1);
      b_words <= cur_gru ? 5'(cur_b_vec) + 5'd1 : 5'd0;
      step_words <= cur_gru ? 8'(cur_groups) * 8'd2 + 8'd2 : (8'(cur_groups) + 8'd1) * 8'(GROUP_WORDS);
      group_stride <= cur_gru ? 4'd2 : 4'(GROUP_WORDS);
      read_raw <= 11'(cur_read) + 11'(cur_a_vec) + 11'd1;
      b_raw <= 11'(cur_write) - 11'(cur_b_vec) - 11'd1;
      pad <= (cur_taps == 3'd0 && cur_a_vec == 4'd0 && !cur_gru) ? SHORT_PAD : 5'd0;
      desc_samples <= cur_samples + 7'd1;
    end
  end

  // stage 3, wrap of the next read pointer and of the hidden state column start
  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      write_raw <= 11'(cur_write) + 11'(step_words);
      b_start <= $signed(b_raw) < $signed(11'(cur_b_base)) ? 10'(b_raw + 11'(cur_out_ring)) : b_raw[9:0];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[3] && stage_init[3]) begin
      read_pointer[select_3] <= (select_3 == 4'd0) ? latent_addr : 10'(init_sum - 11'(init_product));
    end else if (stage_valid[3]) begin
      read_pointer[select_3] <= (read_raw >= a_end) ? 10'(read_raw - 11'(cur_a_ring)) : read_raw[9:0];
    end
    if (stage_valid[2] && stage_init[2]) begin
      write_pointer[select_2] <= cur_out_base;
    end else if (stage_4) begin
      write_pointer[select] <= (write_raw >= out_end) ? 10'(write_raw - 11'(cur_out_ring)) : write_raw[9:0];
    end
  end

  // per-layer counters
  for (genvar l = 0; l < 16; l++) begin : g_layer
    assign step_vectors[l] = (layer_kind[l] == KIND_GRU) ? 5'd1 : 5'(layer_stride[l]) + 5'd1;

    always_ff @(posedge clk) begin
      if (frame_state == F_CHECK) begin
        steps_issued[l] <= '0;
      end else if (stage_valid[1] && !stage_init[1] && select == 4'(l)) begin
        steps_issued[l] <= steps_issued[l] + 10'd1;
      end

      if (frame_state == F_CHECK) begin
        vectors_done[l] <= '0;
      end else if (commit_seen && commit_seen_layer == 4'(l)) begin
        vectors_done[l] <= vectors_done[l] + 11'(step_vectors[l]);
      end

      if (stage_valid[2] && stage_init[2] && select_2 == 4'(l)) begin
        room_need[l] <= 13'(cur_step_vectors) + 13'(cur_next_taps) - out_len;
      end else if (stage_valid[2] && !stage_init[2] && select_2 == 4'(l)) begin
        room_need[l] <= room_need[l] + 13'(cur_step_vectors);
      end
    end

    // readiness one cycle ahead of the pick
    logic active;
    logic input_ready;
    logic own_ready;
    logic room_ready;
    logic pcm_ready;

    assign active = 5'(l) < layer_count;
    if (l == 0) begin : g_first
      assign input_ready = 1'b1;
    end else begin : g_inner
      assign input_ready = vectors_done[l-1] > 11'(steps_issued[l]);
    end
    assign own_ready = layer_kind[l] != KIND_GRU || vectors_done[l] == 11'(steps_issued[l]);
    if (l == 15) begin : g_last
      assign room_ready = 1'b1;
    end else begin : g_room
      assign room_ready = 5'(l + 1) >= layer_count
                       || $signed(room_need[l]) <= $signed(13'(steps_issued[l+1]));
    end
    assign pcm_ready = layer_kind[l] != KIND_PCM || pcm_ok;

    always_ff @(posedge clk) begin
      remaining[l] <= active && steps_issued[l] < layer_rate[l];
      ready[l] <= active && steps_issued[l] < layer_rate[l]
               && input_ready && own_ready && room_ready && pcm_ready;
    end
  end

  // steps in flight, PCM credit and frame completion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_seen <= 1'b0;
      pcm_word_seen <= '0;
      steps_in_flight <= '0;
      pcm_outstanding <= '0;
      pcm_ok <= 1'b0;
      frame_finished <= 1'b0;
    end else begin
      commit_seen <= commit_valid;
      pcm_word_seen <= {pcm_word_seen[0], pcm_word_valid};

      // the written word is counted two cycles late, after the credit has already dropped for it
      if (stage_valid[2] && !stage_init[2] && cur_kind != KIND_PCM) begin
        steps_in_flight <= steps_in_flight + 6'd1 - 6'(commit_seen);
      end else begin
        steps_in_flight <= steps_in_flight - 6'(commit_seen);
      end
      if (stage_valid[2] && !stage_init[2] && cur_kind == KIND_PCM) begin
        pcm_outstanding <= pcm_outstanding + 11'(cur_samples) + 11'd1 - (pcm_word_seen[1] ? 11'd4 : 11'd0);
      end else begin
        pcm_outstanding <= pcm_outstanding - (pcm_word_seen[1] ? 11'd4 : 11'd0);
      end
      pcm_ok <= pcm_outstanding + 11'(pcm_step_samples) <= {1'b0, pcm_credit_words, 2'b00};

      frame_finished <= frame_state == F_RUN && engine_idle && !pick && remaining == '0
                     && steps_in_flight == '0 && pcm_outstanding == '0;
    end
  end

  always_ff @(posedge clk) begin
    commit_seen_layer <= commit_layer;
    // entries past layer_count are unused, whatever kind they hold
    if (stage_valid[2] && stage_init[2] && cur_kind == KIND_PCM && 5'(select_2) < layer_count) begin
      pcm_step_samples <= 8'(cur_samples) + 8'd1;
    end
  end

  // issue engine
  logic        phase_b;
  logic [7:0]  words_left;
  logic [9:0]  next_addr;
  logic [10:0] addr_step;
  logic [3:0]  group;
  logic [3:0]  next_group;
  logic [4:0]  pad_left;
  logic [10:0] group_raw;
  logic [9:0]  group_next;
  logic        start_group;
  logic        last_word;

  assign engine_idle = engine_state == E_IDLE && stage_valid == '0 && !stage_4 && !init_active;
  assign last_word = words_left == 8'd1;
  assign addr_step = 11'(issue_act_addr) + 11'd1;

  assign start_group = (stage_valid[3] && !stage_init[3] && pad == '0)
                    || (engine_state == E_PAD && pad_left == 5'd1)
                    || (engine_state == E_COL && issue_last && group != cur_groups && pad == '0);
  assign next_group = (stage_valid[3] && !stage_init[3]) ? 4'd0
                    : (engine_state == E_COL) ? group + 4'd1
                    : group;

  always_ff @(posedge clk) begin
    next_addr <= (addr_step == (phase_b ? b_end : a_end)) ? (phase_b ? cur_b_base : cur_a_base) : addr_step[9:0];
    group_raw <= 11'(desc_out_addr) + 11'(group_stride);
    group_next <= (group_raw >= out_end) ? 10'(group_raw - 11'(cur_out_ring)) : group_raw[9:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_state <= E_IDLE;
      issue_valid <= 1'b0;
      issue_first <= 1'b0;
      issue_last <= 1'b0;
      desc_valid <= 1'b0;
    end else begin
      desc_valid <= 1'b0;
      if (start_group) begin
        engine_state <= E_COL;
        issue_valid <= 1'b1;
        issue_first <= 1'b1;
        issue_last <= 1'b0;
        desc_valid <= 1'b1;
      end else if (stage_valid[3] && !stage_init[3]) begin
        engine_state <= E_PAD;
      end else if (engine_state == E_COL && issue_last) begin
        engine_state <= (group == cur_groups) ? E_IDLE : E_PAD;
        issue_valid <= 1'b0;
        issue_first <= 1'b0;
        issue_last <= 1'b0;
      end else if (engine_state == E_COL) begin
        issue_first <= 1'b0;
        issue_last <= issue_act_byte == 3'd6 && last_word && (phase_b || !cur_gru);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[3] && !stage_init[3]) begin
      group <= '0;
      pad_left <= pad;
    end else if (engine_state == E_PAD) begin
      pad_left <= pad_left - 5'd1;
    end else if (engine_state == E_COL && issue_last) begin
      group <= group + 4'd1;
      pad_left <= pad;
    end

    if (start_group) begin
      group <= next_group;
      issue_weight_row <= (next_group == 4'd0) ? cur_wbase : issue_weight_row + 11'd1;
      issue_act_addr <= cur_read;
      issue_act_byte <= '0;
      issue_act_fetch <= 1'b1;
      phase_b <= 1'b0;
      words_left <= a_words;
      desc_group <= next_group;
      desc_last_group <= next_group == cur_groups;
      desc_out_addr <= (next_group == 4'd0) ? cur_write : group_next;
    end else if (engine_state == E_COL && !issue_last) begin
      issue_weight_row <= issue_weight_row + 11'd1;
      issue_act_byte <= issue_act_byte + 3'd1;
      issue_act_fetch <= issue_act_byte == 3'd7;
      if (issue_act_byte == 3'd7) begin
        if (last_word) begin
          issue_act_addr <= b_start;
          phase_b <= 1'b1;
          words_left <= 8'(b_words);
        end else begin
          issue_act_addr <= next_addr;
          words_left <= words_left - 8'd1;
        end
      end
    end
  end

  assign desc_layer = select;
  assign desc_kind = cur_kind;
  assign desc_func = cur_func;
  assign desc_mult = cur_mult;
  assign desc_shift = cur_shift;
  assign desc_ring_base = cur_out_base;
  assign desc_ring_end = out_end[9:0];

  // frame flow
  logic store_write;

  assign iter_start = (frame_state == F_GATHER && gather_word_valid && gather_count == 2'd3)
                   || (frame_state == F_RUN && frame_finished);
  assign store_write = ctl_read_data_valid && store_received[1:0] == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_state <= F_IDLE;
      last_call <= 6'd63;
      take_valid <= 1'b0;
      gather_start <= 1'b0;
      frame_start <= 1'b0;
      frame_busy <= 1'b0;
      frame_done <= 1'b0;
      fresh_clear <= 1'b0;
      ctl_write_valid <= 1'b0;
      ctl_read_valid <= 1'b0;
      hidden_write_valid <= 1'b0;
      state_valid <= 1'b0;
    end else begin
      take_valid <= 1'b0;
      gather_start <= 1'b0;
      frame_start <= 1'b0;
      frame_done <= 1'b0;
      fresh_clear <= 1'b0;
      ctl_write_valid <= 1'b0;
      ctl_read_valid <= 1'b0;
      hidden_write_valid <= 1'b0;
      state_valid <= 1'b0;

      unique case (frame_state)
        F_IDLE: begin
          if (control_run && candidate_valid) begin
            take_valid <= 1'b1;
            frame_state <= F_TAKE;
          end
        end
        F_TAKE: begin
          frame_state <= F_CHECK;
        end
        F_CHECK: begin
          if (take_ok) begin
            last_call <= take_call;
            gather_start <= 1'b1;
            frame_start <= 1'b1;
            frame_busy <= 1'b1;
            frame_state <= F_GATHER;
          end else begin
            frame_state <= F_IDLE;
          end
        end
        F_GATHER: begin
          ctl_write_valid <= gather_word_valid;
          if (iter_start) begin
            fresh_clear <= 1'b1;
            frame_state <= F_LOAD;
          end
        end
        F_LOAD: begin
          state_valid <= iter_emit && !load_zero;
          ctl_write_valid <= load_data_valid;
          hidden_write_valid <= load_data_valid && load_hidden[LOAD_DEPTH-1];
          if (!iter_active && load_valid == '0 && !init_active && stage_valid == '0) begin
            frame_state <= F_RUN;
          end
        end
        F_RUN: begin
          if (frame_finished) begin
            frame_state <= F_STORE;
          end
        end
        F_STORE: begin
          ctl_read_valid <= iter_emit;
          state_valid <= store_write;
          if (!iter_active && store_received == iter_image) begin
            frame_state <= F_FLUSH;
          end
        end
        F_FLUSH: begin
          state_valid <= store_received[1:0] != 2'd0;
          frame_done <= 1'b1;
          frame_busy <= 1'b0;
          frame_state <= F_IDLE;
        end
        default: begin
          frame_state <= F_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (frame_state == F_IDLE) begin
      take_call <= candidate;
    end
    if (frame_state == F_CHECK) begin
      call <= take_call;
    end
    if (frame_state == F_CHECK) begin
      gather_count <= '0;
    end else if (frame_state == F_GATHER && gather_word_valid) begin
      gather_count <= gather_count + 2'd1;
    end
    // sampled in the cycle of the clear, so an open arriving with it is never lost
    if (fresh_clear) begin
      load_zero <= fresh[call];
    end
    if (frame_state == F_RUN) begin
      store_received <= '0;
    end else if (ctl_read_data_valid) begin
      store_received <= store_received + 8'd1;
    end
  end

  // control port data and the state memory address
  always_ff @(posedge clk) begin
    if (frame_state == F_GATHER) begin
      ctl_write_addr <= latent_addr + 10'(gather_count);
      ctl_write_data <= gather_word;
    end else begin
      ctl_write_addr <= load_addr[LOAD_DEPTH-1];
      ctl_write_data <= load_zero ? 64'd0 : state_rdata;
    end
    hidden_write_index <= load_index[LOAD_DEPTH-1];
    hidden_write_data <= load_zero ? 64'd0 : state_rdata;
    ctl_read_addr <= run_addr + 10'(iter_word);

    if (frame_state == F_LOAD) begin
      state_write <= 1'b0;
      state_word <= iter_image[6:2];
      state_slice <= iter_image[1:0];
    end else if (frame_state == F_STORE) begin
      state_write <= 1'b1;
      state_word <= store_received[6:2];
    end else begin
      state_write <= 1'b1;
      state_word <= store_received[6:2];
    end
  end

  // the state memory registers its own copy of the call, which relies on the call being stable
  // from F_CHECK until the last state write has left
  assign state_call = call;
  assign fresh_call = call;
  assign frame_call = call;
  assign gather_indices = take_indices;

endmodule
