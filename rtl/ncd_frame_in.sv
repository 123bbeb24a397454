module ncd_frame_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  input  logic        call_open_valid,
  input  logic [5:0]  call_open_call,

  input  logic        take_valid,
  input  logic [5:0]  take_call,
  output logic        take_ok,
  output logic [47:0] take_indices,
  output logic [63:0] pending,

  input  logic        fresh_clear,
  input  logic [5:0]  fresh_call,
  output logic [63:0] fresh,

  output logic        frame_error,
  output logic        frame_overrun
);

  logic        ready;
  logic        beat_valid;
  logic        beat_last;
  logic [7:0]  beat_call;
  logic [47:0] beat_indices;
  logic [63:0] beat_entry;
  logic        dropping;

  logic [63:0][47:0] table_indices;

  logic        accept;
  logic        malformed;
  logic        bad_call;
  logic        replaced;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= 1'b1;
    end
  end

  // the port must read not ready during reset, including its first cycle
  assign s_axis_tready = ready;

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= s_axis_tvalid && s_axis_tready;
    end
  end

  logic beat_clk;

  ncd_clock_gate u_beat_gate (
    .clk        (clk),
    .enable     (s_axis_tvalid & s_axis_tready),
    .test_enable(scan_en),
    .gated_clk  (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_last <= s_axis_tlast;
    beat_call <= s_axis_tdata[55:48];
    beat_indices <= s_axis_tdata[47:0];
    // call decoded here, off the overrun and table paths
    for (int c = 0; c < 64; c++) begin
      beat_entry[c] <= s_axis_tdata[53:48] == 6'(c);
    end
  end

  // packet checks
  assign malformed = beat_valid && !dropping && !beat_last;
  assign bad_call = beat_valid && !dropping && beat_last && beat_call[7:6] != 2'b00;
  assign accept = beat_valid && !dropping && beat_last && beat_call[7:6] == 2'b00;

  // a replacement taken or opened in the same cycle is no overrun, the old packet went elsewhere
  assign replaced = accept
                 && |(pending & beat_entry)
                 && !(take_valid && take_call == beat_call[5:0])
                 && !(call_open_valid && call_open_call == beat_call[5:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropping <= 1'b0;
      frame_error <= 1'b0;
      frame_overrun <= 1'b0;
    end else begin
      if (malformed) begin
        dropping <= 1'b1;
      end else if (beat_valid && beat_last) begin
        dropping <= 1'b0;
      end
      frame_error <= malformed || bad_call;
      frame_overrun <= replaced;
    end
  end

  // pending table, one gate per entry
  for (genvar c = 0; c < 64; c++) begin : gen_entry
    logic        entry_clk;
    logic [47:0] indices;

    ncd_clock_gate u_gate (
      .clk        (clk),
      .enable     (accept & beat_entry[c]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      indices <= beat_indices;
    end

    assign table_indices[c] = indices;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      for (int c = 0; c < 64; c++) begin
        if (accept && beat_entry[c]) begin
          pending[c] <= 1'b1;
        end else if (take_valid && take_call == 6'(c)) begin
          pending[c] <= 1'b0;
        end else if (call_open_valid && call_open_call == 6'(c)) begin
          pending[c] <= 1'b0;
        end
      end
    end
  end

  // take, old packet wins over one written in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_ok <= 1'b0;
    end else begin
      take_ok <= take_valid
              && pending[take_call]
              && !(call_open_valid && call_open_call == take_call);
    end
  end

  logic take_clk;

  ncd_clock_gate u_take_gate (
    .clk        (clk),
    .enable     (take_valid),
    .test_enable(scan_en),
    .gated_clk  (take_clk)
  );

  always_ff @(posedge take_clk) begin
    take_indices <= table_indices[take_call];
  end

  // fresh bits, an open wins over the clear of the state load
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= '1;
    end else begin
      for (int c = 0; c < 64; c++) begin
        if (call_open_valid && call_open_call == 6'(c)) begin
          fresh[c] <= 1'b1;
        end else if (fresh_clear && fresh_call == 6'(c)) begin
          fresh[c] <= 1'b0;
        end
      end
    end
  end

endmodule
