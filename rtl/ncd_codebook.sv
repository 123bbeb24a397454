module ncd_codebook (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             gather_start,
  input  logic [47:0]      gather_indices,
  output logic             gather_word_valid,
  output logic [63:0]      gather_word,
  input  logic             cb_write_valid,
  input  logic [2:0]       cb_write_stage,
  input  logic [7:0]       cb_write_index,
  input  logic [255:0]     cb_write_data,
  input  logic [5:0][15:0] stage_scale,
  input  logic [3:0]       gather_shift
);

  // read control: all six stages are read every cycle, one dimension is used per cycle
  logic [47:0] index;
  logic        reading;
  logic [4:0]  read_dim;

  always_ff @(posedge clk) begin
    if (gather_start) begin
      index <= gather_indices;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_dim <= '0;
    end else if (gather_start) begin
      reading <= 1'b1;
      read_dim <= '0;
    end else if (reading) begin
      reading <= read_dim != 5'd31;
      read_dim <= read_dim + 1'b1;
    end
  end

  // macros, stage s in 2s (dimensions 0 to 15) and 2s+1 (16 to 31)
  logic [255:0] entry [6];

  for (genvar m = 0; m < 12; m++) begin : gen_macro
    localparam int STAGE = m / 2;
    localparam int HALF = m % 2;
    logic write;

    assign write = cb_write_valid & (cb_write_stage == 3'(STAGE));

    ncd_sram_256x128 u_sram (
      .clk  (clk),
      .ce   (reading | write),
      .we   (write),
      .addr (write ? cb_write_index : index[8*STAGE +: 8]),
      .wdata(cb_write_data[128*HALF +: 128]),
      .rdata(entry[STAGE][128*HALF +: 128])
    );
  end

  // flags, free running
  logic       select_valid;
  logic       select_upper;
  logic       select_high;
  logic [9:1] valid_s;
  logic [2:0] word_byte;

  always_ff @(posedge clk) begin
    select_upper <= read_dim[4];
    select_high <= select_upper;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      valid_s <= '0;
      word_byte <= '0;
      gather_word_valid <= 1'b0;
    end else begin
      select_valid <= reading;
      valid_s <= {valid_s[8:1], select_valid};
      if (valid_s[9]) begin
        word_byte <= word_byte + 1'b1;
      end
      gather_word_valid <= valid_s[9] & (word_byte == 3'd7);
    end
  end

  // arithmetic clock gate
  logic arithmetic_enable;
  logic arithmetic_clk;

  assign arithmetic_enable = select_valid | (|valid_s);

  ncd_clock_gate u_gate (
    .clk        (clk),
    .enable     (arithmetic_enable),
    .test_enable(scan_en),
    .gated_clk  (arithmetic_clk)
  );

  // byte select beside each macro, so that only a byte a macro crosses the street
  // each macro gets its own copy of the select, because the macros span the whole west end
  logic [7:0] macro_byte [12];
  logic [3:0] macro_select [12];

  always_ff @(posedge clk) begin
    for (int m = 0; m < 12; m++) begin
      macro_select[m] <= read_dim[3:0];
    end
  end

  always_ff @(posedge arithmetic_clk) begin
    for (int m = 0; m < 12; m++) begin
      macro_byte[m] <= entry[m / 2][128 * (m % 2) + 8 * macro_select[m] +: 8];
    end
  end

  // half select, scale by nibbles, sum, round, shift, saturate
  logic signed [7:0]  dim_value [6];
  logic signed [11:0] scaled_digit [6][4];
  logic signed [15:0] scaled_low [6];
  logic signed [15:0] scaled_high [6];
  logic signed [23:0] scaled [6];
  logic signed [25:0] pair_sum [3];
  logic signed [26:0] total;
  logic signed [26:0] shifted;
  logic [7:0]         latent;
  logic [26:0]        round;

  assign round = (gather_shift == 4'd0) ? 27'd0 : (27'd1 << (gather_shift - 4'd1));

  always_ff @(posedge arithmetic_clk) begin
    for (int s = 0; s < 6; s++) begin
      dim_value[s] <= select_high ? macro_byte[2*s + 1] : macro_byte[2*s];
      for (int d = 0; d < 3; d++) begin
        scaled_digit[s][d] <= 12'(dim_value[s]) * 12'($signed({1'b0, stage_scale[s][4*d +: 4]}));
      end
      scaled_digit[s][3] <= 12'(dim_value[s]) * 12'($signed(stage_scale[s][15:12]));
      scaled_low[s] <= 16'(scaled_digit[s][0]) + (16'(scaled_digit[s][1]) <<< 4);
      scaled_high[s] <= 16'(scaled_digit[s][2]) + (16'(scaled_digit[s][3]) <<< 4);
      scaled[s] <= (24'(scaled_high[s]) <<< 8) + 24'(scaled_low[s]);
    end
    for (int p = 0; p < 3; p++) begin
      pair_sum[p] <= 26'(scaled[2*p]) + 26'(scaled[2*p + 1]);
    end
    total <= 27'(pair_sum[0]) + 27'(pair_sum[1]) + 27'(pair_sum[2]) + $signed(round);
    shifted <= total >>> gather_shift;
    if (shifted > 27'sd127) begin
      latent <= 8'h7f;
    end else if (shifted < -27'sd128) begin
      latent <= 8'h80;
    end else begin
      latent <= shifted[7:0];
    end
    gather_word <= {latent, gather_word[63:8]};
  end

endmodule
