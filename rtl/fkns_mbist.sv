// ============================================================================
// fkns_mbist.sv    Memory test of the profiles and partitions
// ============================================================================

module fkns_mbist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  output logic         test_active,
  output logic         test_done,
  output logic [25:0]  fail_map,
  output logic         test_end,

  // profile macros
  output logic         bist_en,
  output logic         bist_ce,
  output logic         bist_we,
  output logic [7:0]   bist_addr,
  output logic [255:0] bist_wdata,
  input  logic [255:0] subsea_rdata,
  input  logic [255:0] highway_rdata,

  // partitions
  output logic [3:0]   part_start,
  input  logic [3:0]   part_done,
  input  logic [23:0]  part_fail
);

  localparam int GROUPS  = 16;
  localparam int GROUP_W = 256 / GROUPS;

  // A partition that has not answered after this many cycles is failed
  // whole, so that a broken partition cannot hold in_ready low for good.
  localparam int TIMEOUT_W = 13;

  logic gated_clk;
  logic clock_enable;

  assign clock_enable = start || test_active || test_end || !rst_n;

  fkns_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // ==========================================================================
  // Profile macros
  // ==========================================================================

  logic       march_start;
  logic [3:0] start_delay;
  logic       check;
  logic       expect_value;
  logic       march_finished;
  logic       write_value;

  assign march_start = start_delay[3];

  fkns_march #(
    .ADDR_W (8)
  ) u_march (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .start        (march_start),
    .active       (bist_en),
    .mem_ce       (bist_ce),
    .mem_we       (bist_we),
    .mem_addr     (bist_addr),
    .mem_data     (write_value),
    .check        (check),
    .expect_value (expect_value),
    .finished     (march_finished)
  );

  assign bist_wdata = {256{write_value}};

  logic [GROUPS-1:0] subsea_miss;
  logic [GROUPS-1:0] highway_miss;

  always_ff @(posedge gated_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      subsea_miss[g]  <= check && (subsea_rdata[g*GROUP_W +: GROUP_W] != {GROUP_W{expect_value}});
      highway_miss[g] <= check && (highway_rdata[g*GROUP_W +: GROUP_W] != {GROUP_W{expect_value}});
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic                 compare_live;
  logic                 march_done;
  logic [3:0]           part_seen_low;
  logic [3:0]           part_finished;
  logic [TIMEOUT_W-1:0] timer;
  logic                 all_finished;

  assign all_finished = march_done && (&part_finished);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      test_active   <= 1'b0;
      test_done     <= 1'b0;
      test_end      <= 1'b0;
      fail_map      <= '0;
      start_delay   <= '0;
      march_done    <= 1'b0;
      compare_live  <= 1'b0;
      part_start    <= '0;
      part_seen_low <= '0;
      part_finished <= '0;
      timer         <= '0;
    end else begin
      start_delay  <= {start_delay[2:0], 1'b0};
      part_start   <= '0;
      test_end     <= 1'b0;
      compare_live <= check;

      // The march starts four cycles after test_active rises, so the
      // profile broadcast's last read is done before the test port takes
      // over the macros.
      if (start && !test_active) begin
        test_active   <= 1'b1;
        test_done     <= 1'b0;
        fail_map      <= '0;
        start_delay   <= 4'b0001;
        march_done    <= 1'b0;
        part_start    <= '1;
        part_seen_low <= '0;
        part_finished <= '0;
        timer         <= '0;
      end else if (test_active) begin
        timer <= timer + 1'b1;

        if (compare_live) begin
          fail_map[0] <= fail_map[0] || (|subsea_miss);
          fail_map[1] <= fail_map[1] || (|highway_miss);
        end
        if (march_finished) begin
          march_done <= 1'b1;
        end

        // a partition's done level is trusted only after it was seen low
        for (int p = 0; p < 4; p++) begin
          if (!part_done[p]) begin
            part_seen_low[p] <= 1'b1;
          end
          if (!part_finished[p] && part_seen_low[p] && part_done[p]) begin
            part_finished[p]     <= 1'b1;
            fail_map[2+6*p +: 6] <= part_fail[6*p +: 6];
          end else if (!part_finished[p] && (&timer)) begin
            part_finished[p]     <= 1'b1;
            fail_map[2+6*p +: 6] <= '1;
          end
        end

        if (all_finished) begin
          test_active <= 1'b0;
          test_done   <= 1'b1;
          test_end    <= 1'b1;
        end
      end
    end
  end

endmodule
