// ====================================================================
// icg_model.v  Behavioural models of the kit clock gates
// ====================================================================

// The Liberty describes these cells by a statetable, which Yosys does
// not turn into a model, so they are written out here.  The enable
// latch is open while CLK is low.

`define FME_ICG_MODEL(name)                                        \
module name (                                                      \
  output GCLK,                                                     \
  input  ENA,                                                      \
  input  SE,                                                       \
  input  CLK                                                       \
);                                                                 \
  reg enable_latch;                                                \
  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;    \
  assign GCLK = CLK & enable_latch;                                \
endmodule

`FME_ICG_MODEL(ICGx1_ASAP7_75t_L)
`FME_ICG_MODEL(ICGx1_ASAP7_75t_R)
`FME_ICG_MODEL(ICGx1_ASAP7_75t_SL)
`FME_ICG_MODEL(ICGx2_ASAP7_75t_L)
`FME_ICG_MODEL(ICGx2_ASAP7_75t_R)
`FME_ICG_MODEL(ICGx2_ASAP7_75t_SL)
`FME_ICG_MODEL(ICGx3_ASAP7_75t_L)
`FME_ICG_MODEL(ICGx3_ASAP7_75t_R)
`FME_ICG_MODEL(ICGx3_ASAP7_75t_SL)
`FME_ICG_MODEL(ICGx4_ASAP7_75t_L)
`FME_ICG_MODEL(ICGx4_ASAP7_75t_R)
`FME_ICG_MODEL(ICGx4_ASAP7_75t_SL)
`FME_ICG_MODEL(ICGx8DC_ASAP7_75t_L)
`FME_ICG_MODEL(ICGx8DC_ASAP7_75t_R)
`FME_ICG_MODEL(ICGx8DC_ASAP7_75t_SL)

`undef FME_ICG_MODEL
