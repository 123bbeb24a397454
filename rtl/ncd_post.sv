module ncd_post #(
  parameter int LANES = 64
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            drain_valid,
  input  logic [3:0][31:0] drain_data,
  input  logic            desc_valid,
  input  logic [3:0]      desc_layer,
  input  logic [1:0]      desc_kind,
  input  logic [1:0]      desc_func,
  input  logic [15:0]     desc_mult,
  input  logic [4:0]      desc_shift,
  input  logic [3:0]      desc_group,
  input  logic            desc_last_group,
  input  logic [9:0]      desc_out_addr,
  input  logic [9:0]      desc_ring_base,
  input  logic [9:0]      desc_ring_end,
  input  logic [6:0]      desc_samples,
  input  logic            hidden_write_valid,
  input  logic [2:0]      hidden_write_index,
  input  logic [63:0]     hidden_write_data,
  output logic            post_write_valid,
  output logic [9:0]      post_write_addr,
  output logic [63:0]     post_write_data,
  output logic            post_write_commit,
  output logic [3:0]      post_write_layer,
  output logic            pcm_word_valid,
  output logic [63:0]     pcm_word
);

  localparam int CHAIN = LANES / 4;
  localparam int POSITION_BITS = $clog2(CHAIN);
  localparam logic [1:0] ACT = 2'd0;
  localparam logic [1:0] GRU = 2'd1;
  localparam logic [1:0] PCM = 2'd2;
  localparam logic [1:0] NONE = 2'd0;
  localparam logic [1:0] SIGMOID = 2'd2;
  localparam logic [1:0] TANH = 2'd3;

  // group descriptor fifo, popped after the last drain cycle of the group
  typedef struct packed {
    logic [3:0]  layer;
    logic [1:0]  kind;
    logic [1:0]  func;
    logic [15:0] mult;
    logic [4:0]  shift;
    logic        group_zero;
    logic        last_group;
    logic [9:0]  out_addr;
    logic [9:0]  ring_base;
    logic [9:0]  ring_end;
  } descriptor_t;

  descriptor_t desc_in;
  descriptor_t fifo_entry [4];
  descriptor_t fifo_head;
  logic [1:0]  fifo_write;
  logic [1:0]  fifo_read;
  logic [2:0]  fifo_count;
  logic        fifo_pop;

  // a pcm group writes no activation words, so its sample count takes the address field
  assign desc_in.layer = desc_layer;
  assign desc_in.kind = desc_kind;
  assign desc_in.func = desc_func;
  assign desc_in.mult = desc_mult;
  assign desc_in.shift = desc_shift;
  assign desc_in.group_zero = desc_group == 4'd0;
  assign desc_in.last_group = desc_last_group;
  assign desc_in.out_addr = (desc_kind == PCM) ? {3'd0, desc_samples} : desc_out_addr;
  assign desc_in.ring_base = desc_ring_base;
  assign desc_in.ring_end = desc_ring_end;

  for (genvar e = 0; e < 4; e++) begin : gen_fifo_entry
    logic        entry_clk;
    descriptor_t entry;

    ncd_clock_gate u_gate (
      .clk        (clk),
      .enable     (desc_valid & (fifo_write == 2'(e))),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= desc_in;
    end

    assign fifo_entry[e] = entry;
  end

  assign fifo_head = fifo_entry[fifo_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
    end else begin
      if (desc_valid) begin
        fifo_write <= fifo_write + 1'b1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + 1'b1;
      end
      fifo_count <= fifo_count + 3'(desc_valid) - 3'(fifo_pop);
    end
  end

  // the checks wait for the first reset, because the state before it is arbitrary
  // only the checks read this flag, so synthesis removes it
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // the flag is used in the property, where it is sampled before the clock edge. disable iff reads current
  // values, so after a one-cycle reset (which the reset synchronizer can give from a random start) it would
  // arm the checks on the state from before that reset
  assert property (@(posedge clk) disable iff (!rst_n) reset_seen |-> !(desc_valid && fifo_count == 3'd4 && !fifo_pop));
  assert property (@(posedge clk) disable iff (!rst_n) reset_seen |-> !(drain_valid && fifo_count == 3'd0));

  // round_3 is decoded from the head a cycle ahead of the drain, so a descriptor queued into an empty fifo
  // can be drained two cycles after its push at the earliest
  assert property (@(posedge clk) disable iff (!rst_n) reset_seen && desc_valid && fifo_count == 3'd0 |=> !drain_valid);

  // drain position
  logic [POSITION_BITS-1:0] position;
  logic                     first_0;
  logic                     last_0;

  assign first_0 = position == '0;
  assign last_0 = position == POSITION_BITS'(CHAIN - 1);
  assign fifo_pop = drain_valid & last_0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
    end else if (drain_valid) begin
      position <= last_0 ? '0 : position + 1'b1;
    end
  end

  // valid pcm samples of this drain cycle, outputs 4j to 4j+3 of group 0
  logic signed [7:0] samples_left;
  logic [2:0]        sample_count;

  assign samples_left = $signed({1'b0, fifo_head.out_addr[6:0]}) - $signed({1'b0, 7'(position) << 2});

  always_comb begin
    if (!fifo_head.group_zero || samples_left <= 8'sd0) begin
      sample_count = 3'd0;
    end else if (samples_left >= 8'sd4) begin
      sample_count = 3'd4;
    end else begin
      sample_count = samples_left[2:0];
    end
  end

  // control pipeline, stage n is loaded at edge n after the drain cycle
  logic [17:1] valid_s;
  logic [1:0]  kind_s [18];
  logic [17:1] step_first_s;
  logic [1:0]  func_s [8];
  logic [4:0]  shift_s [6];
  logic [2:0]  count_s [8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s <= '0;
    end else begin
      valid_s <= {valid_s[16:1], drain_valid};
    end
  end

  always_ff @(posedge clk) begin
    kind_s[1] <= fifo_head.kind;
    step_first_s <= {step_first_s[16:1], first_0 & fifo_head.group_zero};
    func_s[1] <= fifo_head.func;
    shift_s[1] <= fifo_head.shift;
    count_s[1] <= sample_count;
    for (int n = 2; n < 18; n++) begin
      kind_s[n] <= kind_s[n - 1];
    end
    for (int n = 2; n < 8; n++) begin
      func_s[n] <= func_s[n - 1];
      count_s[n] <= count_s[n - 1];
    end
    for (int n = 2; n < 6; n++) begin
      shift_s[n] <= shift_s[n - 1];
    end
  end

  // datapath clock gate
  logic datapath_enable;
  logic datapath_clk;

  assign datapath_enable = drain_valid | (|valid_s[16:1]);

  ncd_clock_gate u_datapath_gate (
    .clk        (clk),
    .enable     (datapath_enable),
    .test_enable(scan_en),
    .gated_clk  (datapath_clk)
  );

  // requantization, stages 1 to 7
  logic [15:0] quantized [4];
  logic [30:0] round_3;

  // rounding constant, decoded a stage ahead of its add
  always_ff @(posedge clk) begin
    round_3 <= (shift_s[2] == 5'd0) ? 31'd0 : (31'd1 << (shift_s[2] - 5'd1));
  end

  // the word in stage 1 adds the constant decoded at this edge from the shift of the head a cycle before its
  // drain, so a layer with another shift must not drain right behind the previous layer
  assert property (@(posedge clk) disable iff (!rst_n) reset_seen && valid_s[1] |-> shift_s[2] == shift_s[1]);

  for (genvar k = 0; k < 4; k++) begin : gen_requant
    ncd_requant u_requant (
      .clk        (datapath_clk),
      .accumulator(drain_data[k]),
      .mult       (fifo_head.mult),
      .round      (round_3),
      .shift      (shift_s[5]),
      .wide       (kind_s[6] == PCM),
      .result     (quantized[k])
    );
  end

  // functions, stages 8 to 10; a gru group uses chains 0 and 1 for the gates
  logic [7:0] activated [4];

  for (genvar k = 0; k < 4; k++) begin : gen_pwl
    logic [1:0] func;

    if (k < 2) begin : gen_gate_func
      assign func = (kind_s[7] == GRU) ? SIGMOID : func_s[7];
    end else begin : gen_candidate_func
      assign func = (kind_s[7] == GRU) ? NONE : func_s[7];
    end

    ncd_pwl u_pwl (
      .clk   (datapath_clk),
      .value (quantized[k][7:0]),
      .func  (func),
      .result(activated[k])
    );
  end

  // hidden state, eight words of eight units
  logic [63:0] hidden_word [8];
  logic        hidden_update_valid;
  logic [2:0]  hidden_update_index;
  logic [63:0] hidden_data;

  assign hidden_data = hidden_write_valid ? hidden_write_data : post_write_data;

  for (genvar w = 0; w < 8; w++) begin : gen_hidden
    logic enable;
    logic word_clk;

    assign enable = (hidden_write_valid & (hidden_write_index == 3'(w)))
                  | (hidden_update_valid & (hidden_update_index == 3'(w)));

    ncd_clock_gate u_gate (
      .clk        (clk),
      .enable     (enable),
      .test_enable(scan_en),
      .gated_clk  (word_clk)
    );

    logic [63:0] word;

    always_ff @(posedge word_clk) begin
      word <= hidden_data;
    end

    assign hidden_word[w] = word;
  end

  // gru combine, stages 11 to 17
  logic [5:0]        read_unit;
  logic [5:0]        read_index;
  logic signed [7:0] hidden_old;

  assign read_index = step_first_s[10] ? 6'd0 : read_unit;
  assign hidden_old = hidden_word[read_index[5:3]][8*read_index[2:0] +: 8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_unit <= '0;
    end else if (valid_s[10] && kind_s[10] == GRU) begin
      read_unit <= read_index + 1'b1;
    end
  end

  logic signed [13:0] reset_product_11;
  logic signed [7:0]  input_part_11;
  logic [5:0]         update_11;
  logic signed [7:0]  hidden_11;
  logic signed [7:0]  candidate_12;
  logic [5:0]         update_12;
  logic signed [7:0]  hidden_12;
  logic [5:0]         update_13;
  logic signed [7:0]  hidden_13;
  logic [5:0]         update_14;
  logic signed [7:0]  hidden_14;
  logic [5:0]         update_15;
  logic signed [7:0]  hidden_15;
  logic signed [7:0]  tanh_15;
  logic signed [14:0] keep_16;
  logic signed [14:0] blend_16;
  logic signed [7:0]  hidden_new_17;
  logic signed [9:0]  candidate_sum;
  logic signed [15:0] hidden_sum;

  assign candidate_sum = 10'(input_part_11) + 10'((reset_product_11 + 14'sd16) >>> 5);
  assign hidden_sum = (16'(keep_16) + 16'(blend_16) + 16'sd16) >>> 5;

  always_ff @(posedge datapath_clk) begin
    reset_product_11 <= 14'($signed({1'b0, activated[1][4:0]})) * 14'($signed(activated[3]));
    input_part_11 <= activated[2];
    update_11 <= activated[0][5:0];
    hidden_11 <= hidden_old;

    if (candidate_sum > 10'sd127) begin
      candidate_12 <= 8'sd127;
    end else if (candidate_sum < -10'sd128) begin
      candidate_12 <= -8'sd128;
    end else begin
      candidate_12 <= candidate_sum[7:0];
    end
    update_12 <= update_11;
    hidden_12 <= hidden_11;

    update_13 <= update_12;
    hidden_13 <= hidden_12;
    update_14 <= update_13;
    hidden_14 <= hidden_13;
    update_15 <= update_14;
    hidden_15 <= hidden_14;

    keep_16 <= 15'($signed({1'b0, 6'd32 - update_15})) * 15'(tanh_15);
    blend_16 <= 15'($signed({1'b0, update_15})) * 15'(hidden_15);

    if (hidden_sum > 16'sd127) begin
      hidden_new_17 <= 8'sd127;
    end else if (hidden_sum < -16'sd128) begin
      hidden_new_17 <= -8'sd128;
    end else begin
      hidden_new_17 <= hidden_sum[7:0];
    end
  end

  ncd_pwl u_tanh (
    .clk   (datapath_clk),
    .value (candidate_12),
    .func  (TANH),
    .result(tanh_15)
  );

  // act outputs wait for the gru stages so that groups stay in order at the write port
  logic [31:0] act_delay [11:17];

  always_ff @(posedge datapath_clk) begin
    act_delay[11] <= {activated[3], activated[2], activated[1], activated[0]};
    for (int n = 12; n < 18; n++) begin
      act_delay[n] <= act_delay[n - 1];
    end
  end

  // output address queue, pushed at the first drain cycle, popped at the packer
  logic [9:0] queue_out_addr [4];
  logic [9:0] queue_ring_base [4];
  logic [9:0] queue_ring_end [4];
  logic [3:0] queue_layer [4];
  logic       queue_last_group [4];
  logic [1:0] queue_write;
  logic [1:0] queue_read;
  logic [2:0] queue_count;
  logic       queue_push;
  logic       queue_pop;
  logic       pack_valid;

  // drain position at the packer, counts the same cycles as position seventeen edges later
  logic [POSITION_BITS-1:0] pack_position;
  logic                     pack_first;
  logic                     pack_last;

  assign pack_first = pack_position == '0;
  assign pack_last = pack_position == POSITION_BITS'(CHAIN - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_position <= '0;
    end else if (valid_s[17]) begin
      pack_position <= pack_last ? '0 : pack_position + 1'b1;
    end
  end

  assign queue_push = drain_valid & first_0 & (fifo_head.kind != PCM);
  assign pack_valid = valid_s[17] & (kind_s[17] != PCM);
  assign queue_pop = pack_valid & pack_last;

  for (genvar e = 0; e < 4; e++) begin : gen_queue_entry
    logic       entry_clk;
    logic [9:0] out_addr;
    logic [9:0] ring_base;
    logic [9:0] ring_end;
    logic [3:0] layer;
    logic       last_group;

    ncd_clock_gate u_gate (
      .clk        (clk),
      .enable     (queue_push & (queue_write == 2'(e))),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      out_addr <= fifo_head.out_addr;
      ring_base <= fifo_head.ring_base;
      ring_end <= fifo_head.ring_end;
      layer <= fifo_head.layer;
      last_group <= fifo_head.last_group;
    end

    assign queue_out_addr[e] = out_addr;
    assign queue_ring_base[e] = ring_base;
    assign queue_ring_end[e] = ring_end;
    assign queue_layer[e] = layer;
    assign queue_last_group[e] = last_group;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 1'b1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 1'b1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    reset_seen |-> !(queue_push && queue_count == 3'd4 && !queue_pop));

  // act and gru word packing, stage 18
  logic [63:0] pack_word;
  logic [9:0]  pack_addr;
  logic [5:0]  pack_unit;
  logic [5:0]  unit_now;
  logic [2:0]  byte_position;
  logic [9:0]  address_now;
  logic [9:0]  address_next;
  logic        emit;
  logic        step_end;
  logic [63:0] merged_word;

  assign unit_now = step_first_s[17] ? 6'd0 : pack_unit;
  assign byte_position = (kind_s[17] == ACT) ? {pack_position[0], 2'b00} : unit_now[2:0];
  assign address_now = (pack_first && byte_position == 3'd0) ? queue_out_addr[queue_read] : pack_addr;
  assign address_next = (address_now + 1'b1 == queue_ring_end[queue_read]) ? queue_ring_base[queue_read] : address_now + 1'b1;
  assign step_end = pack_last & queue_last_group[queue_read];
  assign emit = (kind_s[17] == ACT) ? pack_position[0] : ((unit_now[2:0] == 3'd7) | step_end);

  always_comb begin
    merged_word = pack_word;
    if (kind_s[17] == ACT) begin
      merged_word[63:32] = act_delay[17];
    end else begin
      // constant byte selects, because yosys writes a variable-offset byte write as a
      // negative-offset part-select that verilator reads as zero
      for (int b = 0; b < 8; b++) begin
        if (unit_now[2:0] == 3'(b)) begin
          merged_word[8*b +: 8] = hidden_new_17;
        end
      end
    end
  end

  logic pack_clk;

  ncd_clock_gate u_pack_gate (
    .clk        (clk),
    .enable     (pack_valid),
    .test_enable(scan_en),
    .gated_clk  (pack_clk)
  );

  always_ff @(posedge pack_clk) begin
    pack_word <= merged_word;
    if (kind_s[17] == ACT) begin
      pack_word[31:0] <= act_delay[17];
    end
  end

  always_ff @(posedge clk) begin
    if (pack_valid) begin
      pack_addr <= emit ? address_next : address_now;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_unit <= '0;
      post_write_valid <= 1'b0;
      hidden_update_valid <= 1'b0;
    end else begin
      if (pack_valid && kind_s[17] == GRU) begin
        pack_unit <= unit_now + 1'b1;
      end
      post_write_valid <= pack_valid & emit;
      hidden_update_valid <= pack_valid & emit & (kind_s[17] == GRU);
    end
  end

  always_ff @(posedge clk) begin
    post_write_addr <= address_now;
    post_write_data <= merged_word;
    post_write_commit <= step_end;
    post_write_layer <= queue_layer[queue_read];
    hidden_update_index <= unit_now[5:3];
  end

  // pcm packing, stage 8
  logic [15:0] pcm_held [3];
  logic [1:0]  pcm_fill;
  logic [2:0]  pcm_arriving;
  logic [2:0]  pcm_total;
  logic [15:0] pcm_lane [7];

  assign pcm_arriving = (valid_s[7] && kind_s[7] == PCM) ? count_s[7] : 3'd0;
  assign pcm_total = 3'(pcm_fill) + pcm_arriving;

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      pcm_lane[i] = quantized[0];
      if (i < 3 && i < int'(pcm_fill)) begin
        pcm_lane[i] = pcm_held[i];
      end else begin
        for (int k = 1; k < 4; k++) begin
          if (i - int'(pcm_fill) == k) begin
            pcm_lane[i] = quantized[k];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pcm_fill <= '0;
      pcm_word_valid <= 1'b0;
    end else begin
      pcm_word_valid <= pcm_total >= 3'd4;
      pcm_fill <= pcm_total[1:0];
    end
  end

  always_ff @(posedge clk) begin
    pcm_word <= {pcm_lane[3], pcm_lane[2], pcm_lane[1], pcm_lane[0]};
    for (int i = 0; i < 3; i++) begin
      pcm_held[i] <= (pcm_total >= 3'd4) ? pcm_lane[i + 4] : pcm_lane[i];
    end
  end

endmodule
