module ncd_requant (
  input  logic        clk,
  input  logic [31:0] accumulator,
  input  logic [15:0] mult,
  input  logic [30:0] round,
  input  logic [4:0]  shift,
  input  logic        wide,
  output logic [15:0] result
);

  logic signed [31:0] accumulator_q;
  logic [15:0]        mult_low_q;
  logic [15:0]        mult_high_q;
  logic signed [20:0] partial_low [4];
  logic signed [19:0] partial_high [4];
  logic [32:0]        save_low;
  logic [32:0]        carry_low;
  logic signed [23:0] pair_high [2];
  logic signed [32:0] sum_low;
  logic signed [31:0] sum_high;
  logic signed [47:0] product;

  // stage 1, one multiplier copy per accumulator half to keep the digit fanout local
  always_ff @(posedge clk) begin
    accumulator_q <= accumulator;
    mult_low_q <= mult;
    mult_high_q <= mult;
  end

  // stage 2: each accumulator half times each multiplier nibble, the top nibble signed
  for (genvar i = 0; i < 4; i++) begin : gen_partial
    logic signed [4:0] digit_low;
    logic signed [4:0] digit_high;

    if (i < 3) begin : gen_unsigned_digit
      assign digit_low = $signed({1'b0, mult_low_q[4*i +: 4]});
      assign digit_high = $signed({1'b0, mult_high_q[4*i +: 4]});
    end else begin : gen_signed_digit
      assign digit_low = 5'($signed(mult_low_q[15:12]));
      assign digit_high = 5'($signed(mult_high_q[15:12]));
    end

    always_ff @(posedge clk) begin
      partial_low[i] <= 21'($signed({1'b0, accumulator_q[15:0]})) * 21'(digit_low);
      partial_high[i] <= 20'($signed(accumulator_q[31:16])) * 20'(digit_high);
    end
  end

  // stage 3: the low half and the rounding constant reduced to a sum and a carry word,
  // the high half in nibble pairs
  // the low half carries the rounding constant as a fifth operand, so its carry-propagate add
  // waits for stage 4 to keep stage 4 at a plain two-operand add
  logic [32:0] low_term [5];
  logic [32:0] save_first;
  logic [32:0] carry_first;
  logic [32:0] save_second;
  logic [32:0] carry_second;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      low_term[i] = 33'(partial_low[i]) <<< (4 * i);
    end
    low_term[4] = {2'b00, round};
    save_first = low_term[0] ^ low_term[1] ^ low_term[2];
    carry_first = ((low_term[0] & low_term[1]) | (low_term[0] & low_term[2]) | (low_term[1] & low_term[2])) << 1;
    save_second = low_term[3] ^ low_term[4] ^ save_first;
    carry_second = ((low_term[3] & low_term[4]) | (low_term[3] & save_first) | (low_term[4] & save_first)) << 1;
  end

  always_ff @(posedge clk) begin
    save_low <= save_second ^ carry_first ^ carry_second;
    carry_low <= ((save_second & carry_first) | (save_second & carry_second) | (carry_first & carry_second)) << 1;
    for (int j = 0; j < 2; j++) begin
      pair_high[j] <= 24'(partial_high[2*j]) + (24'(partial_high[2*j + 1]) <<< 4);
    end
  end

  // stage 4: each half times the whole multiplier
  always_ff @(posedge clk) begin
    sum_low <= $signed(save_low + carry_low);
    sum_high <= 32'(pair_high[0]) + (32'(pair_high[1]) <<< 8);
  end

  // stage 5: the upper product half is picked by the middle carry and the low half sign
  logic [16:0] middle;
  logic [15:0] upper_base;
  logic [15:0] upper_up;
  logic [15:0] upper_down;
  logic [15:0] upper;

  assign middle = {1'b0, sum_low[31:16]} + {1'b0, sum_high[15:0]};
  assign upper_base = sum_high[31:16];
  assign upper_up = upper_base + 16'd1;
  assign upper_down = upper_base - 16'd1;

  always_comb begin
    unique case ({middle[16], sum_low[32]})
      2'b10: upper = upper_up;
      2'b01: upper = upper_down;
      default: upper = upper_base;
    endcase
  end

  always_ff @(posedge clk) begin
    product <= {upper, middle[15:0], sum_low[15:0]};
  end

  // stage 6: only the low half and a fit flag reach the saturation
  logic signed [47:0] shifted;
  logic [15:0]        shifted_low;
  logic               shifted_sign;
  logic               shifted_fits;

  assign shifted = product >>> shift;

  always_ff @(posedge clk) begin
    shifted_low <= shifted[15:0];
    shifted_sign <= product[47];
    shifted_fits <= (&shifted[47:15]) | ~|shifted[47:15];
  end

  // stage 7: saturate to int8 or int16
  logic narrow_fits;

  assign narrow_fits = shifted_fits & ((&shifted_low[15:7]) | ~|shifted_low[15:7]);

  always_ff @(posedge clk) begin
    if (wide) begin
      if (shifted_fits) begin
        result <= shifted_low;
      end else begin
        result <= shifted_sign ? 16'h8000 : 16'h7fff;
      end
    end else begin
      if (narrow_fits) begin
        result <= {{8{shifted_low[7]}}, shifted_low[7:0]};
      end else begin
        result <= shifted_sign ? 16'hff80 : 16'h007f;
      end
    end
  end

endmodule
