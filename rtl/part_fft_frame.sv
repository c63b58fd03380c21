// ============================================================================
// part_fft_frame.sv    Frame position counter of the engine
// ============================================================================

module part_fft_frame (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  output logic       active,
  output logic [5:0] position
);

  // Position 0 follows the cycle of start. A frame lasts 64 cycles, and the
  // next one may start with position 63 of the one before.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active   <= 1'b0;
      position <= '0;
    end else if (start) begin
      active   <= 1'b1;
      position <= '0;
    end else if (active) begin
      active   <= position != 6'd63;
      position <= position + 6'd1;
    end
  end

endmodule
