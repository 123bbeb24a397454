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

  logic [7:0][255:0] macro_rdata;
  logic [2:0]        read_macro;
  logic [1:0]        read_slice;
  logic [255:0]      read_word;

  // call c owns words (c mod 8) * 32 .. + 31 of macro c / 8
  for (genvar m = 0; m < 8; m++) begin : g_macro
    ncd_sram_256x256 u_sram (
      .clk  (clk),
      .ce   (state_valid && state_call[5:3] == 3'(m)),
      .we   (state_write),
      .addr ({state_call[2:0], state_word}),
      .wdata(state_wdata),
      .rdata(macro_rdata[m])
    );
  end

  always_ff @(posedge clk) begin
    if (state_valid && !state_write) begin
      read_macro <= state_call[5:3];
      read_slice <= state_slice;
    end
  end

  assign read_word = macro_rdata[read_macro];

  always_ff @(posedge clk) begin
    state_rdata <= read_word[64 * read_slice +: 64];
  end

endmodule
