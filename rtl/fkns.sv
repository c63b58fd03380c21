// ============================================================================
// fkns.sv    Adaptive f-k noise suppressor, top level
// ============================================================================

module fkns (
  input  logic        clk,
  input  logic        rst_n,

  // APB
  input  logic        pclk,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [15:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // input stream
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic [2:0]  in_fiber,
  input  logic [15:0] in_tile,
  input  logic        in_last,

  // output stream
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic [2:0]  out_fiber,
  output logic [15:0] out_tile,
  output logic        out_last,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  import fkns_pkg::*;

  // Register stages on the runs between the strips and each partition.
  // The streams leave the centre of the die, the control runs leave the
  // west column and reach partitions 2 and 3 over two stages.
  localparam int STREAM_DEPTH  [PARTITIONS] = '{1, 1, 1, 1};
  localparam int CONTROL_DEPTH [PARTITIONS] = '{1, 1, 2, 2};

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic       core_reset_sync;
  logic       core_reset_west;
  logic       core_rst_n;
  logic       regs_rst_n;
  logic       profile_rst_n;
  logic       mbist_rst_n;
  logic       ingress_rst_n;
  logic       egress_rst_n;
  logic [3:0] strip_rst_n;
  logic       apb_rst_n;
  logic       bridge_rst_n;

  fkns_sync u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_reset_sync)
  );

  // The second stage is copied once per region: the bridge, the registers,
  // the profile unit and the memory test in the west column, the ingress,
  // the egress and each partition's quarter of the strips. Only the runs to
  // these copies are long, and every region leaves reset in the same cycle.
  always_ff @(posedge clk) begin
    core_reset_west <= core_reset_sync;
  end

  // The profile unit enters reset two cycles after the other regions and
  // leaves it with them. Its broadcast reaches u_part0's gain unit over two
  // registers, and that unit enters reset four cycles after the regions (one
  // control stage and the partition's three), so the broadcast runs until
  // the gain unit is in reset.
  logic [1:0] profile_reset_hold;

  always_ff @(posedge clk) begin
    profile_reset_hold <= {profile_reset_hold[0], core_reset_west};
  end

  always_ff @(posedge clk) begin
    core_rst_n    <= core_reset_west;
    regs_rst_n    <= core_reset_west;
    profile_rst_n <= core_reset_west || (|profile_reset_hold);
    mbist_rst_n   <= core_reset_west;
    ingress_rst_n <= core_reset_west;
    egress_rst_n  <= core_reset_west;
    strip_rst_n   <= {4{core_reset_west}};
  end

  fkns_sync u_apb_reset_sync (
    .clk (pclk),
    .d   (presetn),
    .q   (apb_rst_n)
  );

  fkns_sync u_bridge_reset_sync (
    .clk (clk),
    .d   (presetn),
    .q   (bridge_rst_n)
  );

  // ==========================================================================
  // Handshake outputs
  // ==========================================================================

  // Each handshake output falls as soon as its reset pin does, without
  // waiting for the synchronized reset to reach its register, so that no
  // transfer completes while the logic behind the port is in reset. The
  // registers are cleared before the reset ends (minimum reset lengths).
  logic ingress_ready;
  logic egress_valid;
  logic apb_ready;

  assign in_ready  = ingress_ready && rst_n;
  assign out_valid = egress_valid && rst_n;
  assign pready    = apb_ready && presetn;

  // ==========================================================================
  // Register access
  // ==========================================================================

  logic        access_valid;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        access_error;

  fkns_apb u_apb (
    .pclk         (pclk),
    .apb_rst_n    (apb_rst_n),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .paddr        (paddr),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (apb_ready),
    .pslverr      (pslverr),
    .clk          (clk),
    .bridge_rst_n (bridge_rst_n),
    .core_rst_n   (core_rst_n),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata),
    .access_error (access_error)
  );

  logic        profile_valid;
  logic        profile_write;
  logic        profile_kind;
  logic [10:0] profile_entry;
  logic [31:0] profile_wdata;
  logic        profile_done;
  logic [31:0] profile_rdata;
  logic        bist_start;
  logic        test_active;
  logic        test_done;
  logic [25:0] fail_map;
  logic        test_end;
  logic        tile_good;
  logic        tile_dropped;
  logic        tile_delivered;
  logic        error_short;
  logic        error_long;
  logic        error_tag;
  logic        egress_error;
  logic        ingress_busy;
  logic        egress_busy;
  logic [3:0]  part_busy;
  logic [3:0]  part_error;
  logic        enable;
  logic [7:0]  fiber_kind;
  logic [3:0]  noise_shift;
  logic [31:0] power_shift;
  logic [7:0]  noise_restart;

  fkns_regs u_regs (
    .clk            (clk),
    .rst_n          (regs_rst_n),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .access_error   (access_error),
    .profile_valid  (profile_valid),
    .profile_write  (profile_write),
    .profile_kind   (profile_kind),
    .profile_entry  (profile_entry),
    .profile_wdata  (profile_wdata),
    .profile_done   (profile_done),
    .profile_rdata  (profile_rdata),
    .bist_start     (bist_start),
    .test_active    (test_active),
    .test_done      (test_done),
    .fail_map       (fail_map),
    .test_end       (test_end),
    .tile_good      (tile_good),
    .tile_dropped   (tile_dropped),
    .tile_delivered (tile_delivered),
    .error_short    (error_short),
    .error_long     (error_long),
    .error_tag      (error_tag),
    .error_protocol (egress_error || (|part_error)),
    .ingress_busy   (ingress_busy),
    .egress_busy    (egress_busy),
    .part_busy      (part_busy),
    .enable         (enable),
    .fiber_kind     (fiber_kind),
    .noise_shift    (noise_shift),
    .power_shift    (power_shift),
    .noise_restart  (noise_restart)
  );

  // ==========================================================================
  // Profiles and memory test
  // ==========================================================================

  logic         bist_en;
  logic         bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic [255:0] bist_wdata;
  logic [255:0] subsea_rdata;
  logic [255:0] highway_rdata;
  logic         prof_valid;
  logic         prof_kind;
  logic [7:0]   prof_addr;
  logic [255:0] prof_data;
  logic [3:0]   part_bist_start;
  logic [3:0]   part_bist_done;
  logic [23:0]  part_bist_fail;

  fkns_profile u_profile (
    .clk           (clk),
    .rst_n         (profile_rst_n),
    .test_active   (test_active),
    .access_valid  (profile_valid),
    .access_write  (profile_write),
    .access_kind   (profile_kind),
    .access_entry  (profile_entry),
    .access_wdata  (profile_wdata),
    .access_done   (profile_done),
    .access_rdata  (profile_rdata),
    .bist_en       (bist_en),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .subsea_rdata  (subsea_rdata),
    .highway_rdata (highway_rdata),
    .prof_valid    (prof_valid),
    .prof_kind     (prof_kind),
    .prof_addr     (prof_addr),
    .prof_data     (prof_data)
  );

  fkns_mbist u_mbist (
    .clk           (clk),
    .rst_n         (mbist_rst_n),
    .scan_en       (scan_en),
    .start         (bist_start),
    .test_active   (test_active),
    .test_done     (test_done),
    .fail_map      (fail_map),
    .test_end      (test_end),
    .bist_en       (bist_en),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .subsea_rdata  (subsea_rdata),
    .highway_rdata (highway_rdata),
    .part_start    (part_bist_start),
    .part_done     (part_bist_done),
    .part_fail     (part_bist_fail)
  );

  // ==========================================================================
  // Streams
  // ==========================================================================

  logic [3:0]   ld_valid;
  logic [63:0]  ld_data;
  logic         ld_slot;
  logic         ld_kind;
  logic [15:0]  ld_tile;
  logic         ld_last;
  logic [3:0]   ld_free;
  logic         order_push;
  logic [1:0]   order_partition;
  logic [3:0]   ul_valid;
  logic [255:0] ul_data;
  logic [3:0]   ul_slot;
  logic [63:0]  ul_tile;
  logic [3:0]   ul_last;
  logic [3:0]   ul_credit;

  fkns_ingress u_ingress (
    .clk             (clk),
    .rst_n           (ingress_rst_n),
    .scan_en         (scan_en),
    .enable          (enable),
    .test_active     (test_active),
    .fiber_kind      (fiber_kind),
    .in_valid        (in_valid),
    .in_ready        (ingress_ready),
    .in_data         (in_data),
    .in_fiber        (in_fiber),
    .in_tile         (in_tile),
    .in_last         (in_last),
    .ld_valid        (ld_valid),
    .ld_data         (ld_data),
    .ld_slot         (ld_slot),
    .ld_kind         (ld_kind),
    .ld_tile         (ld_tile),
    .ld_last         (ld_last),
    .ld_free         (ld_free),
    .order_push      (order_push),
    .order_partition (order_partition),
    .tile_good       (tile_good),
    .tile_dropped    (tile_dropped),
    .error_short     (error_short),
    .error_long      (error_long),
    .error_tag       (error_tag),
    .busy            (ingress_busy)
  );

  fkns_egress u_egress (
    .clk             (clk),
    .rst_n           (egress_rst_n),
    .scan_en         (scan_en),
    .order_push      (order_push),
    .order_partition (order_partition),
    .ul_valid        (ul_valid),
    .ul_data         (ul_data),
    .ul_slot         (ul_slot),
    .ul_tile         (ul_tile),
    .ul_last         (ul_last),
    .ul_credit       (ul_credit),
    .out_valid       (egress_valid),
    .out_ready       (out_ready),
    .out_data        (out_data),
    .out_fiber       (out_fiber),
    .out_tile        (out_tile),
    .out_last        (out_last),
    .tile_delivered  (tile_delivered),
    .error_protocol  (egress_error),
    .busy            (egress_busy)
  );

  // ==========================================================================
  // Strip runs
  // ==========================================================================

  logic [3:0]   part_rst_n;
  logic [3:0]   part_ld_valid;
  logic [63:0]  part_ld_data [PARTITIONS];
  logic [3:0]   part_ld_slot;
  logic [3:0]   part_ld_kind;
  logic [15:0]  part_ld_tile [PARTITIONS];
  logic [3:0]   part_ld_last;
  logic [3:0]   part_ld_free;
  logic [3:0]   part_ul_valid;
  logic [63:0]  part_ul_data [PARTITIONS];
  logic [3:0]   part_ul_slot;
  logic [15:0]  part_ul_tile [PARTITIONS];
  logic [3:0]   part_ul_last;
  logic [3:0]   part_ul_credit;
  logic [3:0]   part_noise_shift [PARTITIONS];
  logic [7:0]   part_power_shift [PARTITIONS];
  logic [1:0]   part_noise_restart [PARTITIONS];
  logic [3:0]   part_start;
  logic [3:0]   part_done;
  logic [5:0]   part_fail [PARTITIONS];
  logic [3:0]   part_err_credit;
  logic [3:0]   part_busy_raw;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_run

    // reset, one stage per control stage
    logic [CONTROL_DEPTH[p]-1:0] reset_pipe;

    always_ff @(posedge clk) begin
      reset_pipe[0] <= strip_rst_n[p];
      for (int s = 1; s < CONTROL_DEPTH[p]; s++) begin
        reset_pipe[s] <= reset_pipe[s-1];
      end
    end

    assign part_rst_n[p] = reset_pipe[CONTROL_DEPTH[p]-1];

    // The stream stages take the reset of the unit at their own end, which
    // leaves reset in the same cycle as the strip quarters.

    // load stream
    fkns_strip #(
      .WIDTH        (84),
      .DEPTH        (STREAM_DEPTH[p]),
      .CONTROL_BITS (1)
    ) u_load (
      .clk   (clk),
      .rst_n (ingress_rst_n),
      .d     ({ld_last, ld_tile, ld_kind, ld_slot, ld_data, ld_valid[p]}),
      .q     ({part_ld_last[p], part_ld_tile[p], part_ld_kind[p], part_ld_slot[p], part_ld_data[p], part_ld_valid[p]})
    );

    fkns_strip #(
      .WIDTH        (1),
      .DEPTH        (STREAM_DEPTH[p]),
      .CONTROL_BITS (1)
    ) u_free (
      .clk   (clk),
      .rst_n (ingress_rst_n),
      .d     (part_ld_free[p]),
      .q     (ld_free[p])
    );

    // unload stream
    fkns_strip #(
      .WIDTH        (83),
      .DEPTH        (STREAM_DEPTH[p]),
      .CONTROL_BITS (1)
    ) u_unload (
      .clk   (clk),
      .rst_n (egress_rst_n),
      .d     ({part_ul_last[p], part_ul_tile[p], part_ul_slot[p], part_ul_data[p], part_ul_valid[p]}),
      .q     ({ul_last[p], ul_tile[16*p +: 16], ul_slot[p], ul_data[64*p +: 64], ul_valid[p]})
    );

    fkns_strip #(
      .WIDTH        (1),
      .DEPTH        (STREAM_DEPTH[p]),
      .CONTROL_BITS (1)
    ) u_credit (
      .clk   (clk),
      .rst_n (egress_rst_n),
      .d     (ul_credit[p]),
      .q     (part_ul_credit[p])
    );

    // settings and test start
    fkns_strip #(
      .WIDTH        (15),
      .DEPTH        (CONTROL_DEPTH[p]),
      .CONTROL_BITS (3)
    ) u_config (
      .clk   (clk),
      .rst_n (strip_rst_n[p]),
      .d     ({power_shift[8*p +: 8], noise_shift, noise_restart[2*p +: 2], part_bist_start[p]}),
      .q     ({part_power_shift[p], part_noise_shift[p], part_noise_restart[p], part_start[p]})
    );

    // status
    fkns_strip #(
      .WIDTH        (9),
      .DEPTH        (CONTROL_DEPTH[p]),
      .CONTROL_BITS (3)
    ) u_status (
      .clk   (clk),
      .rst_n (strip_rst_n[p]),
      .d     ({part_fail[p], part_busy_raw[p], part_err_credit[p], part_done[p]}),
      .q     ({part_bist_fail[6*p +: 6], part_busy[p], part_error[p], part_bist_done[p]})
    );

  end

  // profile broadcast into the first partition
  logic         part_prof_valid;
  logic         part_prof_kind;
  logic [7:0]   part_prof_addr;
  logic [255:0] part_prof_data;

  fkns_strip #(
    .WIDTH        (266),
    .DEPTH        (1),
    .CONTROL_BITS (1)
  ) u_profile_run (
    .clk   (clk),
    .rst_n (profile_rst_n),
    .d     ({prof_data, prof_addr, prof_kind, prof_valid}),
    .q     ({part_prof_data, part_prof_addr, part_prof_kind, part_prof_valid})
  );

  // ==========================================================================
  // Partitions
  // ==========================================================================

  logic         hop_valid [PARTITIONS];
  logic         hop_kind  [PARTITIONS];
  logic [7:0]   hop_addr  [PARTITIONS];
  logic [255:0] hop_data  [PARTITIONS];
  logic [3:0]   part_scan_out [PARTITIONS];

  fkns_part u_part0 (
    .clk               (clk),
    .rst_n             (part_rst_n[0]),
    .ld_valid          (part_ld_valid[0]),
    .ld_data           (part_ld_data[0]),
    .ld_slot           (part_ld_slot[0]),
    .ld_kind           (part_ld_kind[0]),
    .ld_tile           (part_ld_tile[0]),
    .ld_last           (part_ld_last[0]),
    .ld_free           (part_ld_free[0]),
    .ul_valid          (part_ul_valid[0]),
    .ul_credit         (part_ul_credit[0]),
    .ul_data           (part_ul_data[0]),
    .ul_slot           (part_ul_slot[0]),
    .ul_tile           (part_ul_tile[0]),
    .ul_last           (part_ul_last[0]),
    .prof_in_valid     (part_prof_valid),
    .prof_in_kind      (part_prof_kind),
    .prof_in_addr      (part_prof_addr),
    .prof_in_data      (part_prof_data),
    .prof_out_valid    (hop_valid[0]),
    .prof_out_kind     (hop_kind[0]),
    .prof_out_addr     (hop_addr[0]),
    .prof_out_data     (hop_data[0]),
    .cfg_noise_shift   (part_noise_shift[0]),
    .cfg_power_shift   (part_power_shift[0]),
    .cfg_noise_restart (part_noise_restart[0]),
    .bist_start        (part_start[0]),
    .bist_done         (part_done[0]),
    .bist_fail         (part_fail[0]),
    .err_credit        (part_err_credit[0]),
    .busy              (part_busy_raw[0]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[3:0]),
    .scan_out          (part_scan_out[0])
  );

  fkns_part u_part1 (
    .clk               (clk),
    .rst_n             (part_rst_n[1]),
    .ld_valid          (part_ld_valid[1]),
    .ld_data           (part_ld_data[1]),
    .ld_slot           (part_ld_slot[1]),
    .ld_kind           (part_ld_kind[1]),
    .ld_tile           (part_ld_tile[1]),
    .ld_last           (part_ld_last[1]),
    .ld_free           (part_ld_free[1]),
    .ul_valid          (part_ul_valid[1]),
    .ul_credit         (part_ul_credit[1]),
    .ul_data           (part_ul_data[1]),
    .ul_slot           (part_ul_slot[1]),
    .ul_tile           (part_ul_tile[1]),
    .ul_last           (part_ul_last[1]),
    .prof_in_valid     (hop_valid[0]),
    .prof_in_kind      (hop_kind[0]),
    .prof_in_addr      (hop_addr[0]),
    .prof_in_data      (hop_data[0]),
    .prof_out_valid    (hop_valid[1]),
    .prof_out_kind     (hop_kind[1]),
    .prof_out_addr     (hop_addr[1]),
    .prof_out_data     (hop_data[1]),
    .cfg_noise_shift   (part_noise_shift[1]),
    .cfg_power_shift   (part_power_shift[1]),
    .cfg_noise_restart (part_noise_restart[1]),
    .bist_start        (part_start[1]),
    .bist_done         (part_done[1]),
    .bist_fail         (part_fail[1]),
    .err_credit        (part_err_credit[1]),
    .busy              (part_busy_raw[1]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[7:4]),
    .scan_out          (part_scan_out[1])
  );

  fkns_part u_part2 (
    .clk               (clk),
    .rst_n             (part_rst_n[2]),
    .ld_valid          (part_ld_valid[2]),
    .ld_data           (part_ld_data[2]),
    .ld_slot           (part_ld_slot[2]),
    .ld_kind           (part_ld_kind[2]),
    .ld_tile           (part_ld_tile[2]),
    .ld_last           (part_ld_last[2]),
    .ld_free           (part_ld_free[2]),
    .ul_valid          (part_ul_valid[2]),
    .ul_credit         (part_ul_credit[2]),
    .ul_data           (part_ul_data[2]),
    .ul_slot           (part_ul_slot[2]),
    .ul_tile           (part_ul_tile[2]),
    .ul_last           (part_ul_last[2]),
    .prof_in_valid     (hop_valid[1]),
    .prof_in_kind      (hop_kind[1]),
    .prof_in_addr      (hop_addr[1]),
    .prof_in_data      (hop_data[1]),
    .prof_out_valid    (hop_valid[2]),
    .prof_out_kind     (hop_kind[2]),
    .prof_out_addr     (hop_addr[2]),
    .prof_out_data     (hop_data[2]),
    .cfg_noise_shift   (part_noise_shift[2]),
    .cfg_power_shift   (part_power_shift[2]),
    .cfg_noise_restart (part_noise_restart[2]),
    .bist_start        (part_start[2]),
    .bist_done         (part_done[2]),
    .bist_fail         (part_fail[2]),
    .err_credit        (part_err_credit[2]),
    .busy              (part_busy_raw[2]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[11:8]),
    .scan_out          (part_scan_out[2])
  );

  fkns_part u_part3 (
    .clk               (clk),
    .rst_n             (part_rst_n[3]),
    .ld_valid          (part_ld_valid[3]),
    .ld_data           (part_ld_data[3]),
    .ld_slot           (part_ld_slot[3]),
    .ld_kind           (part_ld_kind[3]),
    .ld_tile           (part_ld_tile[3]),
    .ld_last           (part_ld_last[3]),
    .ld_free           (part_ld_free[3]),
    .ul_valid          (part_ul_valid[3]),
    .ul_credit         (part_ul_credit[3]),
    .ul_data           (part_ul_data[3]),
    .ul_slot           (part_ul_slot[3]),
    .ul_tile           (part_ul_tile[3]),
    .ul_last           (part_ul_last[3]),
    .prof_in_valid     (hop_valid[2]),
    .prof_in_kind      (hop_kind[2]),
    .prof_in_addr      (hop_addr[2]),
    .prof_in_data      (hop_data[2]),
    .prof_out_valid    (hop_valid[3]),
    .prof_out_kind     (hop_kind[3]),
    .prof_out_addr     (hop_addr[3]),
    .prof_out_data     (hop_data[3]),
    .cfg_noise_shift   (part_noise_shift[3]),
    .cfg_power_shift   (part_power_shift[3]),
    .cfg_noise_restart (part_noise_restart[3]),
    .bist_start        (part_start[3]),
    .bist_done         (part_done[3]),
    .bist_fail         (part_fail[3]),
    .err_credit        (part_err_credit[3]),
    .busy              (part_busy_raw[3]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[15:12]),
    .scan_out          (part_scan_out[3])
  );

  // ==========================================================================
  // Scan outputs
  // ==========================================================================

  // The top's own chains (16 to 19) are stitched in layout, so their inputs
  // have no load here. Every scan output is held low unless scan_en is
  // high, so only shift mode times it.
  // verilator lint_off UNUSEDSIGNAL
  logic [3:0] top_scan_in;
  // verilator lint_on UNUSEDSIGNAL

  assign top_scan_in = scan_in[19:16];

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_scan
    assign scan_out[4*p +: 4] = part_scan_out[p] & {4{scan_en}};
  end

  assign scan_out[19:16] = '0;

endmodule
