module ncd_registers (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              req_valid,
  input  logic [1:0]        req_kind,
  input  logic [15:0]       req_addr,
  input  logic [15:0]       req_data,
  output logic              req_ready,
  output logic              resp_valid,
  output logic              resp_kind,
  output logic [15:0]       resp_data,
  output logic              resp_error,
  input  logic              resp_ready,

  input  logic              frame_busy,
  input  logic              frame_done,
  input  logic              frame_error,
  input  logic              frame_overrun,
  output logic              control_run,
  output logic              call_open_valid,
  output logic [5:0]        call_open_call,

  output logic [4:0]        layer_count,
  output logic [3:0]        gather_shift,
  output logic [9:0]        latent_addr,
  output logic [5:0][15:0]  stage_scale,
  output logic [15:0][9:0]  context_addr,
  output logic [15:0][7:0]  context_words,
  output logic [15:0]       context_hidden,

  output logic [15:0][1:0]  layer_kind,
  output logic [15:0][1:0]  layer_func,
  output logic [15:0][2:0]  layer_taps,
  output logic [15:0][3:0]  layer_stride,
  output logic [15:0][3:0]  layer_groups,
  output logic [15:0][9:0]  layer_rate,
  output logic [15:0][9:0]  layer_a_base,
  output logic [15:0][3:0]  layer_a_vec,
  output logic [15:0][9:0]  layer_a_ring,
  output logic [15:0][9:0]  layer_b_base,
  output logic [15:0][3:0]  layer_b_vec,
  output logic [15:0][9:0]  layer_out_base,
  output logic [15:0][9:0]  layer_out_ring,
  output logic [15:0][3:0]  layer_out_len_log2,
  output logic [15:0][15:0] layer_mult,
  output logic [15:0][4:0]  layer_shift,
  output logic [15:0][10:0] layer_wbase,
  output logic [15:0][6:0]  layer_samples,

  output logic              wrow_write_valid,
  output logic [10:0]       wrow_write_row,
  output logic [511:0]      wrow_write_data,
  output logic              cb_write_valid,
  output logic [2:0]        cb_write_stage,
  output logic [7:0]        cb_write_index,
  output logic [255:0]      cb_write_data
);

  localparam logic [15:0] ID_VALUE = 16'h4E43;

  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_READ  = 2'd1;
  localparam logic [1:0] KIND_END   = 2'd2;

  typedef enum logic [1:0] {
    S_IDLE,
    S_EXEC,
    S_READ,
    S_RESP
  } state_t;

  state_t state;

  logic [1:0]  cmd_kind;
  logic [15:0] cmd_data;
  logic [4:0]  cmd_low;
  logic [15:0] cmd_layer;
  logic [10:0] cmd_field;
  logic        in_misc;
  logic        in_scale;
  logic        in_context;
  logic        in_layer;
  logic        in_weight;
  logic        in_weight_commit;
  logic        in_cb;
  logic        in_cb_commit;
  logic        is_protected;
  logic        refused_any;
  logic        refused_sticky;

  logic [15:0] frame_errors;
  logic [15:0] overruns;
  logic [15:0] frames_done;

  logic [31:0][15:0] weight_stage;
  logic [15:0][15:0] cb_stage;

  logic [15:0][3:0]  layer_a_len_log2;
  logic [15:0][3:0]  layer_out_vec;

  logic        running;
  logic        refuse;
  logic        write_now;
  logic [15:0] read_word;
  logic [15:0] table_word;
  logic [15:0] layer_part [4];

  assign running = control_run | frame_busy;
  assign req_ready = (state == S_IDLE);

  // request capture with registered address decode
  logic capture_clk;

  ncd_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (req_valid & req_ready),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    cmd_kind <= req_kind;
    cmd_data <= req_data;
    cmd_low <= req_addr[4:0];
    in_misc <= (req_addr[15:4] == 12'h000);
    in_scale <= (req_addr[15:3] == 13'h0002) && (req_addr[2:0] < 3'd6);
    in_context <= (req_addr[15:5] == 11'h001);
    in_layer <= (req_addr[15:8] == 8'h01);
    in_weight <= (req_addr[15:5] == 11'h010);
    in_weight_commit <= (req_addr == 16'h0220);
    in_cb <= (req_addr[15:4] == 12'h024);
    in_cb_commit <= (req_addr == 16'h0250);
    is_protected <= (req_addr >= 16'h0007 && req_addr <= 16'h0009)
                  || (req_addr[15:3] == 13'h0002 && req_addr[2:0] < 3'd6)
                  || (req_addr[15:5] == 11'h001)
                  || (req_addr[15:8] == 8'h01)
                  || (req_addr[15:5] == 11'h010)
                  || (req_addr == 16'h0220)
                  || (req_addr[15:4] == 12'h024)
                  || (req_addr == 16'h0250);
    for (int i = 0; i < 16; i++) begin
      cmd_layer[i] <= (req_addr[7:4] == 4'(i));
    end
    for (int i = 0; i < 11; i++) begin
      cmd_field[i] <= (req_addr[3:0] == 4'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
    end else begin
      unique case (state)
        S_IDLE: begin
          if (req_valid) begin
            state <= S_EXEC;
          end
        end
        S_EXEC: begin
          if (cmd_kind == KIND_WRITE) begin
            state <= S_IDLE;
          end else begin
            state <= S_READ;
          end
        end
        S_READ: begin
          state <= S_RESP;
        end
        S_RESP: begin
          if (resp_ready) begin
            state <= S_IDLE;
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  assign write_now = (state == S_EXEC) && (cmd_kind == KIND_WRITE);
  assign refuse = write_now && is_protected && running;

  // responses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_valid <= 1'b0;
    end else if (state == S_READ) begin
      resp_valid <= 1'b1;
    end else if (resp_ready) begin
      resp_valid <= 1'b0;
    end
  end

  // read stage, sampled in the execute cycle, the words still split by source
  logic        read_clk;
  logic [15:0] read_other;
  logic [15:0] read_table;
  logic [15:0] read_layer [4];
  logic        read_error;

  ncd_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (state == S_EXEC),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_other <= read_word;
    read_table <= table_word;
    for (int g = 0; g < 4; g++) begin
      read_layer[g] <= {16{in_layer}} & layer_part[g];
    end
    read_error <= (cmd_kind == KIND_END) && refused_any;
  end

  logic response_clk;

  ncd_clock_gate u_response_gate (
    .clk        (clk),
    .enable     (state == S_READ),
    .test_enable(scan_en),
    .gated_clk  (response_clk)
  );

  always_ff @(posedge response_clk) begin
    resp_kind <= (cmd_kind != KIND_READ);
    if (cmd_kind == KIND_READ) begin
      resp_data <= read_other | read_table | read_layer[0] | read_layer[1] | read_layer[2] | read_layer[3];
    end else begin
      resp_data <= 16'h0000;
    end
    resp_error <= read_error;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refused_any <= 1'b0;
    end else if (state == S_EXEC && cmd_kind == KIND_END) begin
      refused_any <= 1'b0;
    end else if (refuse) begin
      refused_any <= 1'b1;
    end
  end

  // control, status and counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_run <= 1'b0;
      refused_sticky <= 1'b0;
      frame_errors <= '0;
      overruns <= '0;
      frames_done <= '0;
      layer_count <= '0;
      gather_shift <= '0;
      latent_addr <= '0;
    end else begin
      if (write_now && in_misc && cmd_low[3:0] == 4'h1) begin
        control_run <= cmd_data[0];
      end

      if (refuse) begin
        refused_sticky <= 1'b1;
      end else if (write_now && in_misc && cmd_low[3:0] == 4'h2 && cmd_data[2]) begin
        refused_sticky <= 1'b0;
      end

      if (write_now && in_misc && cmd_low[3:0] == 4'h3) begin
        frame_errors <= '0;
      end else if (frame_error) begin
        frame_errors <= frame_errors + 16'd1;
      end

      if (write_now && in_misc && cmd_low[3:0] == 4'h4) begin
        overruns <= '0;
      end else if (frame_overrun) begin
        overruns <= overruns + 16'd1;
      end

      if (write_now && in_misc && cmd_low[3:0] == 4'h5) begin
        frames_done <= '0;
      end else if (frame_done) begin
        frames_done <= frames_done + 16'd1;
      end

      if (write_now && !refuse && in_misc) begin
        unique case (cmd_low[3:0])
          4'h7: layer_count <= cmd_data[4:0];
          4'h8: gather_shift <= cmd_data[3:0];
          4'h9: latent_addr <= cmd_data[9:0];
          default: ;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      call_open_valid <= 1'b0;
    end else begin
      call_open_valid <= write_now && in_misc && cmd_low[3:0] == 4'h6;
    end
  end

  always_ff @(posedge clk) begin
    if (write_now && in_misc && cmd_low[3:0] == 4'h6) begin
      call_open_call <= cmd_data[5:0];
    end
  end

  // table writes; the banks below load through their own clock gates
  logic table_write;

  assign table_write = write_now & ~refuse;

  for (genvar s = 0; s < 6; s++) begin : gen_scale
    logic scale_clk;

    ncd_clock_gate u_gate (
      .clk        (clk),
      .enable     (table_write & in_scale & (cmd_low[2:0] == 3'(s))),
      .test_enable(scan_en),
      .gated_clk  (scale_clk)
    );

    logic [15:0] scale;

    always_ff @(posedge scale_clk) begin
      scale <= cmd_data;
    end

    assign stage_scale[s] = scale;
  end

  // context table; the word counts load zero through their gate during reset
  for (genvar e = 0; e < 16; e++) begin : gen_context
    logic address_clk;
    logic words_clk;
    logic words_write;

    assign words_write = table_write & in_context & cmd_low[0] & (cmd_low[4:1] == 4'(e));

    ncd_clock_gate u_address_gate (
      .clk        (clk),
      .enable     (table_write & in_context & ~cmd_low[0] & (cmd_low[4:1] == 4'(e))),
      .test_enable(scan_en),
      .gated_clk  (address_clk)
    );

    ncd_clock_gate u_words_gate (
      .clk        (clk),
      .enable     (words_write | ~rst_n),
      .test_enable(scan_en),
      .gated_clk  (words_clk)
    );

    logic [9:0] address;
    logic [7:0] words;

    always_ff @(posedge address_clk) begin
      address <= cmd_data[9:0];
    end

    always_ff @(posedge words_clk) begin
      if (!rst_n) begin
        words <= '0;
      end else begin
        words <= cmd_data[7:0];
      end
    end

    assign context_addr[e] = address;
    assign context_words[e] = words;

    always_ff @(posedge clk) begin
      if (words_write) begin
        context_hidden[e] <= cmd_data[15];
      end
    end
  end

  // layer table, one gate per field of ten bits or more
  for (genvar l = 0; l < 16; l++) begin : gen_layer
    logic [10:0] field_write;

    assign field_write = {11{table_write & in_layer & cmd_layer[l]}} & cmd_field;

    // gate g serves field g, the last one field 9
    logic [8:0] field_clk;

    for (genvar g = 0; g < 9; g++) begin : gen_gate
      ncd_clock_gate u_gate (
        .clk        (clk),
        .enable     (field_write[(g < 8) ? g : 9]),
        .test_enable(scan_en),
        .gated_clk  (field_clk[g])
      );
    end

    logic [14:0] shape;
    logic [9:0]  rate;
    logic [13:0] a_ring_start;
    logic [13:0] a_ring_size;
    logic [13:0] b_ring_start;
    logic [13:0] out_ring_start;
    logic [13:0] out_ring_size;
    logic [15:0] mult;
    logic [10:0] wbase;

    always_ff @(posedge field_clk[0]) begin
      shape <= {cmd_data[15:8], cmd_data[6:0]};
    end

    always_ff @(posedge field_clk[1]) begin
      rate <= cmd_data[9:0];
    end

    always_ff @(posedge field_clk[2]) begin
      a_ring_start <= {cmd_data[15:12], cmd_data[9:0]};
    end

    always_ff @(posedge field_clk[3]) begin
      a_ring_size <= cmd_data[13:0];
    end

    always_ff @(posedge field_clk[4]) begin
      b_ring_start <= {cmd_data[15:12], cmd_data[9:0]};
    end

    always_ff @(posedge field_clk[5]) begin
      out_ring_start <= {cmd_data[15:12], cmd_data[9:0]};
    end

    always_ff @(posedge field_clk[6]) begin
      out_ring_size <= cmd_data[13:0];
    end

    always_ff @(posedge field_clk[7]) begin
      mult <= cmd_data;
    end

    always_ff @(posedge field_clk[8]) begin
      wbase <= cmd_data[10:0];
    end

    // shift and samples are too narrow for a gate of their own
    always_ff @(posedge clk) begin
      if (field_write[8]) begin
        layer_shift[l] <= cmd_data[4:0];
      end
      if (field_write[10]) begin
        layer_samples[l] <= cmd_data[6:0];
      end
    end

    assign layer_kind[l] = shape[1:0];
    assign layer_func[l] = shape[3:2];
    assign layer_taps[l] = shape[6:4];
    assign layer_stride[l] = shape[10:7];
    assign layer_groups[l] = shape[14:11];
    assign layer_rate[l] = rate;
    assign layer_a_base[l] = a_ring_start[9:0];
    assign layer_a_vec[l] = a_ring_start[13:10];
    assign layer_a_ring[l] = a_ring_size[9:0];
    assign layer_a_len_log2[l] = a_ring_size[13:10];
    assign layer_b_base[l] = b_ring_start[9:0];
    assign layer_b_vec[l] = b_ring_start[13:10];
    assign layer_out_base[l] = out_ring_start[9:0];
    assign layer_out_vec[l] = out_ring_start[13:10];
    assign layer_out_ring[l] = out_ring_size[9:0];
    assign layer_out_len_log2[l] = out_ring_size[13:10];
    assign layer_mult[l] = mult;
    assign layer_wbase[l] = wbase;
  end

  // weight and codebook staging, one gate per word
  for (genvar i = 0; i < 32; i++) begin : gen_weight_stage
    logic stage_clk;

    ncd_clock_gate u_gate (
      .clk        (clk),
      .enable     (table_write & in_weight & (cmd_low == 5'(i))),
      .test_enable(scan_en),
      .gated_clk  (stage_clk)
    );

    logic [15:0] word;

    always_ff @(posedge stage_clk) begin
      word <= cmd_data;
    end

    assign weight_stage[i] = word;
  end

  for (genvar i = 0; i < 16; i++) begin : gen_cb_stage
    logic stage_clk;

    ncd_clock_gate u_gate (
      .clk        (clk),
      .enable     (table_write & in_cb & (cmd_low[3:0] == 4'(i))),
      .test_enable(scan_en),
      .gated_clk  (stage_clk)
    );

    logic [15:0] word;

    always_ff @(posedge stage_clk) begin
      word <= cmd_data;
    end

    assign cb_stage[i] = word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wrow_write_valid <= 1'b0;
      cb_write_valid <= 1'b0;
    end else begin
      wrow_write_valid <= table_write && in_weight_commit;
      cb_write_valid <= table_write && in_cb_commit;
    end
  end

  // commit row and entry numbers
  logic row_clk;
  logic entry_clk;

  ncd_clock_gate u_row_gate (
    .clk        (clk),
    .enable     (write_now & in_weight_commit),
    .test_enable(scan_en),
    .gated_clk  (row_clk)
  );

  ncd_clock_gate u_entry_gate (
    .clk        (clk),
    .enable     (write_now & in_cb_commit),
    .test_enable(scan_en),
    .gated_clk  (entry_clk)
  );

  always_ff @(posedge row_clk) begin
    wrow_write_row <= cmd_data[10:0];
  end

  always_ff @(posedge entry_clk) begin
    cb_write_stage <= cmd_data[10:8];
    cb_write_index <= cmd_data[7:0];
  end

  assign wrow_write_data = weight_stage;

  // staged rows and entries are stable for two cycles before a commit, which their multicycle path relies on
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
  assert property (@(posedge clk) disable iff (!rst_n) reset_seen && wrow_write_valid |-> $stable(weight_stage));
  assert property (@(posedge clk) disable iff (!rst_n) reset_seen && cb_write_valid |-> $stable(cb_stage));
  assign cb_write_data = cb_stage;

  // read path, one-hot layer and field selects from the capture stage
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      layer_part[g] = '0;
    end
    for (int l = 0; l < 16; l++) begin
      if (cmd_layer[l]) begin
        layer_part[l / 4] = layer_part[l / 4]
          | ({16{cmd_field[0]}} & {layer_groups[l], layer_stride[l], 1'b0, layer_taps[l], layer_func[l], layer_kind[l]})
          | ({16{cmd_field[1]}} & {6'd0, layer_rate[l]})
          | ({16{cmd_field[2]}} & {layer_a_vec[l], 2'd0, layer_a_base[l]})
          | ({16{cmd_field[3]}} & {2'd0, layer_a_len_log2[l], layer_a_ring[l]})
          | ({16{cmd_field[4]}} & {layer_b_vec[l], 2'd0, layer_b_base[l]})
          | ({16{cmd_field[5]}} & {layer_out_vec[l], 2'd0, layer_out_base[l]})
          | ({16{cmd_field[6]}} & {2'd0, layer_out_len_log2[l], layer_out_ring[l]})
          | ({16{cmd_field[7]}} & layer_mult[l])
          | ({16{cmd_field[8]}} & {11'd0, layer_shift[l]})
          | ({16{cmd_field[9]}} & {5'd0, layer_wbase[l]})
          | ({16{cmd_field[10]}} & {9'd0, layer_samples[l]});
      end
    end
  end

  always_comb begin
    read_word = '0;
    if (in_misc) begin
      unique case (cmd_low[3:0])
        4'h0: read_word = ID_VALUE;
        4'h1: read_word = {15'd0, control_run};
        4'h2: read_word = {13'd0, refused_sticky, frame_busy, running};
        4'h3: read_word = frame_errors;
        4'h4: read_word = overruns;
        4'h5: read_word = frames_done;
        4'h7: read_word = {11'd0, layer_count};
        4'h8: read_word = {12'd0, gather_shift};
        4'h9: read_word = {6'd0, latent_addr};
        default: read_word = '0;
      endcase
    end else if (in_scale) begin
      for (int s = 0; s < 6; s++) begin
        if (cmd_low[2:0] == 3'(s)) begin
          read_word = stage_scale[s];
        end
      end
    end else if (in_context) begin
      if (cmd_low[0]) begin
        read_word = {context_hidden[cmd_low[4:1]], 7'd0, context_words[cmd_low[4:1]]};
      end else begin
        read_word = {6'd0, context_addr[cmd_low[4:1]]};
      end
    end
  end

  // staged rows and entries
  always_comb begin
    table_word = '0;
    if (in_weight) begin
      table_word = weight_stage[cmd_low[4:0]];
    end
    if (in_cb) begin
      table_word = cb_stage[cmd_low[3:0]];
    end
  end

endmodule
