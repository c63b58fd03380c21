// ============================================================================
// part_noise.sv    Idle noise-store stand-in for the partition test
// ============================================================================

module part_noise (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   cfg_noise_restart,
  input  logic         bist_start,
  input  logic         bist_en,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [127:0] bist_wdata,
  output logic [127:0] bist_rdata0,
  output logic [127:0] bist_rdata1,
  input  logic         noise_slot,
  input  logic         noise_begin,
  input  logic         noise_end,
  output logic         noise_first,
  output logic [15:0]  noise_count,
  input  logic [1:0]   noise_ce,
  input  logic         noise_we,
  input  logic [7:0]   noise_addr,
  input  logic [127:0] noise_wdata,
  output logic [127:0] noise_rdata,
  output logic [31:0]  noise_extra_rdata,
  input  logic         noise_extra_we,
  input  logic [31:0]  noise_extra_wdata
);

  assign bist_rdata0       = '0;
  assign bist_rdata1       = '0;
  assign noise_first       = 1'b1;
  assign noise_count       = '0;
  assign noise_rdata       = '0;
  assign noise_extra_rdata = '0;

endmodule
