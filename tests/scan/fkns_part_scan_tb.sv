// ============================================================================
// fkns_part_scan_tb.sv    Scan flush of the partition netlist
// ============================================================================

`timescale 1ns/1ps

module fkns_part_scan_tb;

  localparam int CHAINS = 4;

  logic              clk;
  logic              unused_pclk;
  logic              scan_en;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_flush #(.CHAINS(CHAINS)) u_flush (
    .clk       (clk),
    .pclk      (unused_pclk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Functional inputs rest at zero and the reset is held inactive, as the
  // tester holds it in shift.
  fkns_part u_part (
    .clk               (clk),
    .rst_n             (1'b1),
    .ld_valid          (1'b0),
    .ld_data           (64'd0),
    .ld_slot           (1'b0),
    .ld_kind           (1'b0),
    .ld_tile           (16'd0),
    .ld_last           (1'b0),
    .ld_free           (),
    .ul_valid          (),
    .ul_credit         (1'b0),
    .ul_data           (),
    .ul_slot           (),
    .ul_tile           (),
    .ul_last           (),
    .prof_in_valid     (1'b0),
    .prof_in_kind      (1'b0),
    .prof_in_addr      (8'd0),
    .prof_in_data      (256'd0),
    .prof_out_valid    (),
    .prof_out_kind     (),
    .prof_out_addr     (),
    .prof_out_data     (),
    .cfg_noise_shift   (4'd0),
    .cfg_power_shift   (8'd0),
    .cfg_noise_restart (2'd0),
    .bist_start        (1'b0),
    .bist_done         (),
    .bist_fail         (),
    .err_credit        (),
    .busy              (),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

endmodule
