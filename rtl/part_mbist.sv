// ============================================================================
// part_mbist.sv    March C- test of the partition macros
// ============================================================================

module part_mbist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_start,
  output logic         bist_done,
  output logic [5:0]   bist_fail,
  output logic         bist_en,
  output logic         bist_ce,
  output logic         bist_we,
  output logic [7:0]   bist_addr,
  output logic [127:0] bist_wdata,
  input  logic [127:0] bist_rdata0,
  input  logic [127:0] bist_rdata1,
  input  logic [127:0] bist_rdata2,
  input  logic [127:0] bist_rdata3,
  input  logic [127:0] bist_rdata4,
  input  logic [127:0] bist_rdata5
);

  localparam int MACROS = 6;
  localparam int GROUPS = 8;
  localparam int GROUP_W = 128 / GROUPS;

  logic check;
  logic expect_value;
  logic finished;
  logic write_value;

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  fkns_march #(
    .ADDR_W (8)
  ) u_march (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (bist_start),
    .active       (bist_en),
    .mem_ce       (bist_ce),
    .mem_we       (bist_we),
    .mem_addr     (bist_addr),
    .mem_data     (write_value),
    .check        (check),
    .expect_value (expect_value),
    .finished     (finished)
  );

  assign bist_wdata = {128{write_value}};

  // ==========================================================================
  // Compare
  // ==========================================================================

  // Each macro's read data is compared in the cycle after the read, in
  // groups of 16 bits, and the group results are folded one cycle later.
  logic [127:0]          read_data [MACROS];
  logic [GROUPS-1:0]     group_miss [MACROS];
  logic [MACROS-1:0]     macro_miss;

  assign read_data[0] = bist_rdata0;
  assign read_data[1] = bist_rdata1;
  assign read_data[2] = bist_rdata2;
  assign read_data[3] = bist_rdata3;
  assign read_data[4] = bist_rdata4;
  assign read_data[5] = bist_rdata5;

  always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      for (int g = 0; g < GROUPS; g++) begin
        group_miss[m][g] <= check && (read_data[m][g*GROUP_W +: GROUP_W] != {GROUP_W{expect_value}});
      end
    end
  end

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      macro_miss[m] = |group_miss[m];
    end
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  logic compare_live;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_live <= 1'b0;
      bist_fail    <= '0;
      bist_done    <= 1'b0;
    end else begin
      compare_live <= check;
      if (bist_start) begin
        bist_fail <= '0;
        bist_done <= 1'b0;
      end else begin
        if (compare_live) begin
          bist_fail <= bist_fail | macro_miss;
        end
        if (finished) begin
          bist_done <= 1'b1;
        end
      end
    end
  end

endmodule
