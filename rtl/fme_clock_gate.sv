// ====================================================================
// fme_clock_gate.sv  Integrated clock gate
// ====================================================================

module fme_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The memory clock pin is 25 fF, which the strongest gate drives
  // within the 60 ps clock slew limit.
  ICGx8DC_ASAP7_75t_R u_icg (
    .GCLK (gated_clk),
    .ENA  (enable),
    .SE   (test_enable),
    .CLK  (clk)
  );

endmodule
