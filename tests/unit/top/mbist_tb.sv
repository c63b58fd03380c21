// ============================================================================
// mbist_tb.sv    Unit test of both memory test controllers
// ============================================================================

`timescale 1ns/1ps

module mbist_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;

  always #0.5 clk = ~clk;

  logic         test_active;
  logic         test_done;
  logic [25:0]  fail_map;
  logic         test_end;
  logic         bist_en;
  logic         bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic [255:0] bist_wdata;
  logic [255:0] subsea_rdata;
  logic [255:0] highway_rdata;
  logic [3:0]   part_start;
  logic [3:0]   part_done;
  logic [23:0]  part_fail;
  logic         prof_valid;
  logic         prof_kind;
  logic [7:0]   prof_addr;
  logic [255:0] prof_data;
  logic         access_done;
  logic [31:0]  access_rdata;

  fkns_mbist u_mbist (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .start (start),
    .test_active (test_active), .test_done (test_done), .fail_map (fail_map), .test_end (test_end),
    .bist_en (bist_en), .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr),
    .bist_wdata (bist_wdata), .subsea_rdata (subsea_rdata), .highway_rdata (highway_rdata),
    .part_start (part_start), .part_done (part_done), .part_fail (part_fail)
  );

  fkns_profile u_profile (
    .clk (clk), .rst_n (rst_n), .test_active (test_active),
    .access_valid (1'b0), .access_write (1'b0), .access_kind (1'b0), .access_entry (11'd0),
    .access_wdata (32'd0), .access_done (access_done), .access_rdata (access_rdata),
    .bist_en (bist_en), .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr),
    .bist_wdata (bist_wdata), .subsea_rdata (subsea_rdata), .highway_rdata (highway_rdata),
    .prof_valid (prof_valid), .prof_kind (prof_kind), .prof_addr (prof_addr), .prof_data (prof_data)
  );

  // ==========================================================================
  // Partitions: six macros and their controller each, behind strip stages
  // ==========================================================================

  for (genvar p = 0; p < 4; p++) begin : g_part
    logic         start_in;
    logic         done_out;
    logic [5:0]   fail_out;
    logic         en;
    logic         ce;
    logic         we;
    logic [7:0]   addr;
    logic [127:0] wdata;
    logic [127:0] rdata [6];
    logic [127:0] unused_rdata;

    fkns_strip #(.WIDTH (1), .DEPTH (2), .CONTROL_BITS (1)) u_start_run (
      .clk (clk), .rst_n (rst_n), .d (part_start[p]), .q (start_in)
    );

    fkns_strip #(.WIDTH (7), .DEPTH (2), .CONTROL_BITS (1)) u_status_run (
      .clk (clk), .rst_n (rst_n), .d ({fail_out, done_out}), .q ({part_fail[6*p +: 6], part_done[p]})
    );

    part_mbist u_part_mbist (
      .clk (clk), .rst_n (rst_n), .bist_start (start_in), .bist_done (done_out), .bist_fail (fail_out),
      .bist_en (en), .bist_ce (ce), .bist_we (we), .bist_addr (addr), .bist_wdata (wdata),
      .bist_rdata0 (rdata[0]), .bist_rdata1 (rdata[1]), .bist_rdata2 (rdata[2]),
      .bist_rdata3 (rdata[3]), .bist_rdata4 (rdata[4]), .bist_rdata5 (rdata[5])
    );

    for (genvar m = 0; m < 6; m++) begin : g_macro
      fkns_sram_256x128 u_sram (
        .clk (clk), .ce (1'b0), .we (1'b0), .addr (8'd0), .wdata (128'd0), .rdata (rdata[m]),
        .bist_en (en), .bist_ce (ce), .bist_we (we), .bist_addr (addr), .bist_wdata (wdata)
      );
    end
  end

  // ==========================================================================
  // Faults
  // ==========================================================================

  // A stuck bit is written back into the model's array between clock edges,
  // so every read sees it whatever was written.
  logic stuck = 1'b0;
  logic stuck_other = 1'b0;

  always @(negedge clk) begin
    if (stuck) begin
      u_profile.u_subsea.u_macro.array[17][200] = 1'b1;
      g_part[2].g_macro[3].u_sram.u_macro.array[255][0] = 1'b0;
    end
    if (stuck_other) begin
      u_profile.u_highway.u_macro.array[0][255] = 1'b0;
      g_part[0].g_macro[5].u_sram.u_macro.array[128][77] = 1'b1;
    end
  end

  // ==========================================================================
  // Checks while a test runs
  // ==========================================================================

  int errors = 0;

  task automatic fail(input string message);
    $display("ERROR: %s (at %0t)", message, $time);
    errors++;
  endtask

  always @(posedge clk) begin
    if (rst_n && bist_en && (u_profile.command_ce != '0)) begin
      fail("a broadcast read met the memory test on a profile macro");
    end
    if (rst_n && bist_en && prof_valid) begin
      fail("broadcast word while the test owns the macros");
    end
  end

  task automatic run_test(input logic [25:0] expected, input string name);
    int cycles;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    cycles = 0;
    while (!test_end && cycles < 20000) begin
      @(negedge clk);
      cycles++;
    end
    if (!test_end) begin
      fail({name, ": no end of test"});
    end
    @(negedge clk);
    if (test_active || !test_done || fail_map !== expected) begin
      fail($sformatf("%s: active %b done %b fail map %h, expected %h", name, test_active, test_done, fail_map, expected));
    end
    $display("%s: fail map %h after %0d cycles", name, fail_map, cycles);
    repeat (20) @(negedge clk);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int profile_words;

    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (40) @(negedge clk);

    // clean
    run_test(26'h0, "clean");

    // stuck bits in the subsea macro and in macro 3 of partition 2
    stuck = 1'b1;
    run_test(26'h1 | (26'h1 << (2 + 6 * 2 + 3)), "subsea and partition 2 macro 3");
    stuck = 1'b0;

    // the highway macro and macro 5 of partition 0
    stuck_other = 1'b1;
    run_test(26'h2 | (26'h1 << (2 + 5)), "highway and partition 0 macro 5");
    stuck_other = 1'b0;

    // a partition that never answers fails whole
    force g_part[3].done_out = 1'b0;
    run_test(26'h3F << (2 + 6 * 3), "silent partition 3");
    release g_part[3].done_out;

    // reset in the middle of a test, then a clean test
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (1000) @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    if (test_active || bist_en || test_done) begin
      fail("test state survived the reset");
    end
    repeat (70) @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(negedge clk);
    run_test(26'h0, "clean after reset");

    // the broadcast runs again after a test
    profile_words = 0;
    repeat (40) begin
      @(negedge clk);
      profile_words += int'(prof_valid);
    end
    if (profile_words < 18) begin
      fail("broadcast did not resume after the test");
    end

    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $error("TEST FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
