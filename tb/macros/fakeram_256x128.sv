// ============================================================================
// fakeram_256x128.sv    Behavioural model of the 256x128 SRAM macro
// ============================================================================

// Read data is defined only in the cycle after a read. A write or an idle
// cycle leaves it unknown, so that no design can rely on it being held.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] array [0:255];

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      array[addr_in] <= wd_in;
      rd_out         <= 'x;
    end else if (ce_in) begin
      rd_out <= array[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
