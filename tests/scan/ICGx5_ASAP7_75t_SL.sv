// ============================================================================
// ICGx5_ASAP7_75t_SL.sv    Simulation model of a larger kit clock gate
// ============================================================================

// The partition's gate clones are SLVT and up to x5 for drive; the function
// is the x1 gate's, whose model this one reuses.
module ICGx5_ASAP7_75t_SL (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  ICGx1_ASAP7_75t_R u_gate (
    .GCLK (GCLK),
    .CLK  (CLK),
    .ENA  (ENA),
    .SE   (SE)
  );

endmodule
