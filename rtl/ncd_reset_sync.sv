module ncd_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic sync;
  logic functional;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync <= meta;
    end
  end

  assign functional = ~test_mode;

  // test mode hands the reset to the primary pin so that scan never resets a flop
  // the select is one kept AND-OR cell, because synthesis otherwise adds the consensus term of the mux,
  // which leaves the raw pin on the functional reset path where case analysis cannot cut it
  (* dont_touch = "true" *)
  AO22x1_ASAP7_75t_L u_bypass (
    .A1(sync),
    .A2(functional),
    .B1(rst_n_in),
    .B2(test_mode),
    .Y (rst_n_out)
  );

endmodule
