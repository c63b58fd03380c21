// ============================================================================
// ICGx1_ASAP7_75t_R.sv    Simulation model of the kit clock gate
// ============================================================================

// Used by the project's own simulations only. Sign-off supplies the kit
// cells itself, so this file is not listed among the design's sources.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
