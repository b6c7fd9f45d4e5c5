// ====================================================================
// fme_register_gate.sv  Clock gate of one register bank
// ====================================================================

module fme_register_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The gate drives the root of its bank's subtree, which the tree
  // builder buffers, so a mid-size gate serves every bank.
  ICGx4_ASAP7_75t_R u_icg (
    .GCLK (gated_clk),
    .ENA  (enable),
    .SE   (test_enable),
    .CLK  (clk)
  );

endmodule
