module ncd_state_memory (
  input  logic         clk,
  input  logic         state_valid,
  input  logic         state_write,
  input  logic [5:0]   state_call,
  input  logic [4:0]   state_word,
  input  logic [1:0]   state_slice,
  input  logic [255:0] state_wdata,
  output logic [63:0]  state_rdata
);

  logic [255:0] macro_rdata [8];

  // call copies beside the macros
  // the call holds for a whole frame and changes several cycles before the first access of the
  // next one, so a registered copy adds no latency
  logic [2:0] call_macro;

  always_ff @(posedge clk) begin
    call_macro <= state_call[5:3];
  end

  // call c owns words (c mod 8) * 32 .. + 31 of macro c / 8
  for (genvar m = 0; m < 8; m++) begin : g_macro
    logic [2:0] macro_call;
    logic       macro_hit;

    always_ff @(posedge clk) begin
      macro_call <= state_call[2:0];
      macro_hit <= state_call[5:3] == 3'(m);
    end

    ncd_sram_256x256 u_sram (
      .clk  (clk),
      .ce   (state_valid && macro_hit),
      .we   (state_write),
      .addr ({macro_call, state_word}),
      .wdata(state_wdata),
      .rdata(macro_rdata[m])
    );
  end

  // pair registers, one per facing pair of macros 2k and 2k+1
  // the select is one-hot over macro and slice and all zero unless the pair is read, so the pair
  // words need no select at the output register
  logic [7:0]  pair_select [4];
  logic [63:0] pair_word [4];

  for (genvar k = 0; k < 4; k++) begin : g_pair
    logic [7:0]  read_select;
    logic [63:0] pair_mux;

    always_comb begin
      for (int i = 0; i < 8; i++) begin
        read_select[i] = state_valid
                      && !state_write
                      && call_macro == 3'(2 * k + i / 4)
                      && state_slice == 2'(i % 4);
      end
    end

    always_ff @(posedge clk) begin
      pair_select[k] <= read_select;
    end

    always_comb begin
      pair_mux = '0;
      for (int i = 0; i < 8; i++) begin
        pair_mux = pair_mux | ({64{pair_select[k][i]}} & macro_rdata[2 * k + i / 4][64 * (i % 4) +: 64]);
      end
    end

    always_ff @(posedge clk) begin
      pair_word[k] <= pair_mux;
    end
  end

  always_ff @(posedge clk) begin
    state_rdata <= pair_word[0] | pair_word[1] | pair_word[2] | pair_word[3];
  end

endmodule
