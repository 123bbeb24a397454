module ncd_pwl (
  input  logic       clk,
  input  logic [7:0] value,
  input  logic [1:0] func,
  output logic [7:0] result
);

  localparam logic [1:0] NONE = 2'd0;
  localparam logic [1:0] ELU = 2'd1;
  localparam logic [1:0] SIGMOID = 2'd2;

  logic [2:0]        segment;
  logic [4:0]        offset;
  logic signed [8:0] knot;
  logic [5:0]        slope;

  assign segment = value[7:5] ^ 3'b100;
  assign offset = value[4:0];

  // knot Y[s] and slope Y[s+1] - Y[s]
  always_comb begin
    case (func)
      ELU: begin
        case (segment)
          3'd0: knot = -9'sd31;
          3'd1: knot = -9'sd30;
          3'd2: knot = -9'sd28;
          3'd3: knot = -9'sd20;
          3'd4: knot = 9'sd0;
          3'd5: knot = 9'sd32;
          3'd6: knot = 9'sd64;
          default: knot = 9'sd96;
        endcase
        case (segment)
          3'd0: slope = 6'd1;
          3'd1: slope = 6'd2;
          3'd2: slope = 6'd8;
          3'd3: slope = 6'd20;
          default: slope = 6'd32;
        endcase
      end
      SIGMOID: begin
        case (segment)
          3'd0: knot = 9'sd1;
          3'd1: knot = 9'sd2;
          3'd2: knot = 9'sd4;
          3'd3: knot = 9'sd9;
          3'd4: knot = 9'sd16;
          3'd5: knot = 9'sd23;
          3'd6: knot = 9'sd28;
          default: knot = 9'sd30;
        endcase
        case (segment)
          3'd0: slope = 6'd1;
          3'd1: slope = 6'd2;
          3'd2: slope = 6'd5;
          3'd3: slope = 6'd7;
          3'd4: slope = 6'd7;
          3'd5: slope = 6'd5;
          3'd6: slope = 6'd2;
          default: slope = 6'd1;
        endcase
      end
      NONE: begin
        knot = 9'($signed(value));
        slope = 6'd0;
      end
      default: begin
        case (segment)
          3'd0: knot = -9'sd32;
          3'd1: knot = -9'sd32;
          3'd2: knot = -9'sd31;
          3'd3: knot = -9'sd24;
          3'd4: knot = 9'sd0;
          3'd5: knot = 9'sd24;
          3'd6: knot = 9'sd31;
          default: knot = 9'sd32;
        endcase
        case (segment)
          3'd0: slope = 6'd0;
          3'd1: slope = 6'd1;
          3'd2: slope = 6'd7;
          3'd3: slope = 6'd24;
          3'd4: slope = 6'd24;
          3'd5: slope = 6'd7;
          3'd6: slope = 6'd1;
          default: slope = 6'd0;
        endcase
      end
    endcase
  end

  // stage 1: table lookup
  logic signed [8:0] knot_q;
  logic [5:0]        slope_q;
  logic [4:0]        offset_q;

  always_ff @(posedge clk) begin
    knot_q <= knot;
    slope_q <= slope;
    offset_q <= offset;
  end

  // stage 2: slope product
  logic signed [8:0] base_q;
  logic [10:0]       rise_q;

  always_ff @(posedge clk) begin
    base_q <= knot_q;
    rise_q <= 11'(offset_q) * 11'(slope_q);
  end

  // stage 3: round, add, saturate
  logic signed [9:0] sum;

  assign sum = 10'(base_q) + 10'($signed({1'b0, 6'((rise_q + 11'd16) >> 5)}));

  always_ff @(posedge clk) begin
    if (sum > 10'sd127) begin
      result <= 8'h7f;
    end else if (sum < -10'sd128) begin
      result <= 8'h80;
    end else begin
      result <= sum[7:0];
    end
  end

endmodule
