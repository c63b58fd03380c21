// ============================================================================
// fkns_scan_tb.sv    Scan flush of the top netlist with its partitions
// ============================================================================

`timescale 1ns/1ps

module fkns_scan_tb;

  localparam int CHAINS = 20;

  logic              clk;
  logic              pclk;
  logic              scan_en;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_flush #(.CHAINS(CHAINS)) u_flush (
    .clk       (clk),
    .pclk      (pclk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Functional inputs rest at zero and both resets are held inactive, as the
  // tester holds them in shift.
  fkns u_top (
    .clk       (clk),
    .pclk      (pclk),
    .rst_n     (1'b1),
    .presetn   (1'b1),
    .in_valid  (1'b0),
    .in_ready  (),
    .in_data   (64'd0),
    .in_fiber  (3'd0),
    .in_tile   (16'd0),
    .in_last   (1'b0),
    .out_valid (),
    .out_ready (1'b0),
    .out_data  (),
    .out_fiber (),
    .out_tile  (),
    .out_last  (),
    .psel      (1'b0),
    .penable   (1'b0),
    .pwrite    (1'b0),
    .paddr     (16'd0),
    .pwdata    (32'd0),
    .prdata    (),
    .pready    (),
    .pslverr   (),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

endmodule
