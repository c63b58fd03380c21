// ============================================================================
// fkns_tb.sv    Self-checking top-level testbench of the suppressor
// ============================================================================

module fkns_tb;

  // ==========================================================================
  // Tile geometry of the design
  // ==========================================================================

  localparam int TILE_EDGE    = fkns_pkg::TILE_EDGE;
  localparam int TILE_BEATS   = fkns_pkg::TILE_BEATS;
  localparam int TILE_SAMPLES = fkns_pkg::TILE_SAMPLES;
  localparam int TILE_SLOTS   = fkns_pkg::TILE_SLOTS;
  localparam int SWEEP_WORDS  = fkns_pkg::SWEEP_WORDS;

  // A partition must finish a tile in this many cycles, so that the four
  // together take two samples per cycle.
  localparam int TILE_INTERVAL_LIMIT = 2 * TILE_SAMPLES;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [15:0] ID_ADDR            = 16'h0000;
  localparam logic [15:0] CTRL_ADDR          = 16'h0004;
  localparam logic [15:0] STATUS_ADDR        = 16'h0008;
  localparam logic [15:0] ERR_ADDR           = 16'h000C;
  localparam logic [15:0] FIBER_KIND_ADDR    = 16'h0010;
  localparam logic [15:0] NOISE_SHIFT_ADDR   = 16'h0014;
  localparam logic [15:0] POWER_SHIFT_ADDR   = 16'h0018;
  localparam logic [15:0] NOISE_RESTART_ADDR = 16'h001C;
  localparam logic [15:0] TILES_IN_ADDR      = 16'h0020;
  localparam logic [15:0] TILES_OUT_ADDR     = 16'h0024;
  localparam logic [15:0] TILES_DROP_ADDR    = 16'h0028;
  localparam logic [15:0] BIST_CTRL_ADDR     = 16'h0030;
  localparam logic [15:0] BIST_FAIL_ADDR     = 16'h0034;
  localparam logic [15:0] SUBSEA_ADDR        = 16'h8000;
  localparam logic [15:0] HIGHWAY_ADDR       = 16'hA000;

  localparam logic [31:0] ID_VALUE           = 32'h464B_0100;
  localparam logic [31:0] NOISE_SHIFT_RESET  = 32'h4;

  localparam int ERR_SHORT    = 0;
  localparam int ERR_LONG     = 1;
  localparam int ERR_TAG      = 2;
  localparam int ERR_REFUSED  = 3;
  localparam int ERR_PROTOCOL = 4;

  localparam int STATUS_BUSY      = 0;
  localparam int STATUS_RUNNING   = 1;
  localparam int STATUS_DONE      = 2;
  localparam int STATUS_PASS      = 3;

  // ==========================================================================
  // Timing of the specification
  // ==========================================================================

  localparam real PCLK_PERIOD_NS   = 10.0;
  localparam int  CORE_RESET_CLK   = 64;
  localparam int  CORE_RESET_PCLK  = 4;
  localparam int  APB_RESET_PCLK   = 4;
  localparam int  APB_RESET_CLK    = 16;

  // in_ready and out_valid may follow a falling rst_n by the two-flop
  // synchronizer, a reset pipeline as deep as the partitions' (at most eight
  // stages) and the output flop.
  localparam int  RESET_GRACE      = 11;

  // ==========================================================================
  // Case files
  // ==========================================================================

  localparam int CFG_WORDS        = 512;
  localparam int CFG_BEATS        = 0;
  localparam int CFG_TILES        = 1;
  localparam int CFG_BLOCKS       = 2;
  localparam int CFG_FIBER_KIND   = 3;
  localparam int CFG_NOISE_SHIFT  = 4;
  localparam int CFG_POWER_SHIFT  = 5;
  localparam int CFG_PROFILES     = 6;
  localparam int CFG_PHASES       = 7;
  localparam int CFG_PHASE_TABLE  = 8;
  localparam int CFG_PARAMETERS   = 64;
  localparam int CFG_CONTROL      = 256;
  localparam int CFG_TILE_EDGE    = 511;

  localparam int CONTROL_WAIT        = 0;
  localparam int CONTROL_NOISE_SHIFT = 1;
  localparam int CONTROL_POWER_SHIFT = 2;
  localparam int CONTROL_RESTART     = 3;
  localparam int CONTROL_FIBER_KIND  = 4;

  logic [31:0] cfg [0:CFG_WORDS-1];

  // subsea entries 0 to TILE_SLOTS - 1, then highway
  logic [31:0] profile [0:2*TILE_SLOTS-1];

  // ==========================================================================
  // Clocks, resets and the design
  // ==========================================================================

  logic        clk;
  logic        pclk;
  logic        rst_n;
  logic        presetn;

  logic        in_valid;
  logic        in_ready;
  logic [63:0] in_data;
  logic [2:0]  in_fiber;
  logic [15:0] in_tile;
  logic        in_last;
  logic        out_valid;
  logic        out_ready;
  logic [63:0] out_data;
  logic [2:0]  out_fiber;
  logic [15:0] out_tile;
  logic        out_last;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [15:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        scan_en;
  logic        test_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;
  logic        relaxed;

  fkns dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .in_fiber  (in_fiber),
    .in_tile   (in_tile),
    .in_last   (in_last),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_fiber (out_fiber),
    .out_tile  (out_tile),
    .out_last  (out_last),
    .pclk      (pclk),
    .presetn   (presetn),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .paddr     (paddr),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  fkns_tb_source source (
    .clk      (clk),
    .in_valid (in_valid),
    .in_ready (in_ready),
    .in_data  (in_data),
    .in_fiber (in_fiber),
    .in_tile  (in_tile),
    .in_last  (in_last)
  );

  fkns_tb_sink sink (
    .clk       (clk),
    .relaxed   (relaxed),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_fiber (out_fiber),
    .out_tile  (out_tile),
    .out_last  (out_last)
  );

  fkns_tb_apb apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (psel),
    .penable (penable),
    .pwrite  (pwrite),
    .paddr   (paddr),
    .pwdata  (pwdata),
    .prdata  (prdata),
    .pready  (pready),
    .pslverr (pslverr)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  string       test_name;
  string       case_folder;
  int unsigned seed;
  real         period_ns;
  int          clk_high_ps;
  int          clk_low_ps;
  int          pclk_phase_ps;

  int unsigned errors;
  longint      cycle;
  longint      cycle_limit;
  bit          may_accept;
  bit          checks_on;
  int          rst_low_cycles;
  int          rst_high_cycles;
  int          reset_beats;
  logic [31:0] random_state;

  longint      core_reset_start_ps;
  longint      core_reset_end_cycle;
  int          core_resets;
  int          core_resets_at_minimum;
  int          core_reset_shortest;
  longint      apb_reset_start_ps;
  int          apb_resets;
  int          apb_resets_at_minimum;
  longint      apb_reset_shortest_ps;
  int          apb_reset_accesses;

  initial begin
    clk             = 1'b0;
    pclk            = 1'b0;
    rst_n           = 1'b0;
    presetn         = 1'b0;
    scan_en         = 1'b0;
    test_mode       = 1'b0;
    scan_in         = '0;
    relaxed         = 1'b1;
    errors          = 0;
    cycle           = 0;
    cycle_limit     = 400000;
    may_accept      = 1'b0;
    checks_on       = 1'b0;
    rst_low_cycles  = 0;
    rst_high_cycles = 0;
    reset_beats     = 0;
    random_state    = 32'h2545_F491;

    core_reset_start_ps    = 0;
    core_reset_end_cycle   = 0;
    core_resets            = 0;
    core_resets_at_minimum = 0;
    core_reset_shortest    = 0;
    apb_reset_start_ps     = 0;
    apb_resets             = 0;
    apb_resets_at_minimum  = 0;
    apb_reset_shortest_ps  = 0;
    apb_reset_accesses     = 0;
  end

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    if (high <= low)
      return low;
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic bit path_contains(input string path, input string fragment);
    for (int i = 0; i + fragment.len() <= path.len(); i++) begin
      if (path.substr(i, i + fragment.len() - 1) == fragment)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic longint now_ps();
    return longint'($realtime / 1ps);
  endfunction

  function automatic longint pclk_period_ps();
    return longint'(PCLK_PERIOD_NS * 1000.0);
  endfunction

  function automatic longint apb_reset_minimum_ps();
    longint clk_bound;
    clk_bound = longint'(APB_RESET_CLK) * (clk_high_ps + clk_low_ps);
    return (clk_bound > APB_RESET_PCLK * pclk_period_ps()) ? clk_bound
                                                           : APB_RESET_PCLK * pclk_period_ps();
  endfunction

  task automatic report(input string text);
    errors++;
    if (errors <= 30)
      $display("ERROR %0t tb: %s", $time, text);
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    clk_high_ps = int'(period_ns * 1000.0) / 2;
    clk_low_ps  = int'(period_ns * 1000.0) - clk_high_ps;
    forever begin
      #(clk_low_ps * 1ps);
      clk = 1'b1;
      #(clk_high_ps * 1ps);
      clk = 1'b0;
    end
  end

  // pclk runs at its own period from a phase that the seed chooses, so that
  // the two clocks drift through every relation over a run.
  initial begin
    int unsigned phase_seed;
    if (!$value$plusargs("seed=%d", phase_seed))
      phase_seed = 1;
    pclk_phase_ps = int'((phase_seed * 32'h9E37_79B9) % 10000);
    #(pclk_phase_ps * 1ps);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD_NS * 0.5ns);
      pclk = 1'b0;
      #(PCLK_PERIOD_NS * 0.5ns);
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // ==========================================================================
  // Monitors
  // ==========================================================================

  // The design's assertions judge nothing before the first reset has ended,
  // since its state is arbitrary until then.
  initial begin
    $assertoff;
    wait (relaxed === 1'b0);
    $asserton;
  end

  always @(posedge clk) begin
    rst_low_cycles  = rst_n ? 0 : rst_low_cycles + 1;
    if (rst_n)
      reset_beats = 0;
    else if (in_valid === 1'b1 && in_ready === 1'b1)
      reset_beats++;
    rst_high_cycles = rst_n ? rst_high_cycles + 1 : 0;
    relaxed        <= !rst_n || rst_high_cycles < 2 || !checks_on;

    if (!rst_n && rst_low_cycles > RESET_GRACE) begin
      if (in_ready !== 1'b0)
        report($sformatf("in_ready %b in clk cycle %0d of the core reset", in_ready,
                         rst_low_cycles));
      if (out_valid !== 1'b0)
        report($sformatf("out_valid %b in clk cycle %0d of the core reset", out_valid,
                         rst_low_cycles));
    end

    // The bench holds scan_en low, so scan_out must stay low.
    if (checks_on && scan_out !== '0)
      report($sformatf("scan_out %h with scan_en low", scan_out));

    if (checks_on && rst_n) begin
      if ($isunknown(in_ready))
        report("in_ready unknown");
      else if (in_ready && !may_accept)
        report("in_ready high while the input is disabled");
    end
  end

  // No transfer at either port or at the APB slave while its reset is low,
  // from the first time step after the reset falls.
  always @(posedge clk) begin
    if (!rst_n && in_valid === 1'b1 && in_ready !== 1'b0)
      report($sformatf("input beat with in_ready %b during the core reset", in_ready));
    if (!rst_n && out_valid !== 1'b0 && out_ready === 1'b1)
      report($sformatf("output beat with out_valid %b during the core reset", out_valid));
  end

  always @(posedge pclk) begin
    if (!presetn && psel === 1'b1 && penable === 1'b1) begin
      apb_reset_accesses++;
      if (pready !== 1'b0)
        report($sformatf("APB access ended with pready %b during the APB reset", pready));
    end
  end

  always @(negedge rst_n) begin
    core_reset_start_ps = now_ps();
    #1ps;
    if (!rst_n && (in_ready !== 1'b0 || out_valid !== 1'b0))
      report($sformatf("in_ready %b, out_valid %b just after rst_n fell", in_ready, out_valid));
  end

  always @(negedge presetn) begin
    apb_reset_start_ps = now_ps();
    #1ps;
    if (!presetn && pready !== 1'b0)
      report($sformatf("pready %b just after presetn fell", pready));
  end

  // The registers behind the reset gates can only be seen at the pins, so
  // they are judged just after the reset rises, before the next clock edge.
  // Every reset is judged. The bench gives no reset shorter than its minimum
  // length, and reports one if it does, since the registers need only be
  // clear at the end of a reset of that length.
  always @(posedge rst_n) begin
    longint length_ps;
    length_ps = now_ps() - core_reset_start_ps;
    core_reset_end_cycle = cycle;
    core_resets++;
    if (rst_low_cycles == CORE_RESET_CLK)
      core_resets_at_minimum++;
    if (core_resets == 1 || rst_low_cycles < core_reset_shortest)
      core_reset_shortest = rst_low_cycles;
    if (rst_low_cycles < CORE_RESET_CLK || length_ps < CORE_RESET_PCLK * pclk_period_ps())
      report($sformatf("core reset of %0d clk cycles (%0d ps), shorter than its minimum",
                       rst_low_cycles, length_ps));
    #1ps;
    if (in_ready !== 1'b0 || out_valid !== 1'b0)
      report($sformatf("in_ready %b, out_valid %b as rst_n rose", in_ready, out_valid));
  end

  always @(posedge presetn) begin
    longint length_ps;
    length_ps = now_ps() - apb_reset_start_ps;
    apb_resets++;
    if (length_ps == apb_reset_minimum_ps())
      apb_resets_at_minimum++;
    if (apb_resets == 1 || length_ps < apb_reset_shortest_ps)
      apb_reset_shortest_ps = length_ps;
    if (length_ps < apb_reset_minimum_ps())
      report($sformatf("APB reset of %0d ps, shorter than its minimum of %0d ps", length_ps,
                       apb_reset_minimum_ps()));
    #1ps;
    if (pready !== 1'b0)
      report($sformatf("pready %b as presetn rose", pready));
  end

  initial begin
    forever begin
      @(posedge clk);
      if (cycle > cycle_limit) begin
        report($sformatf("watchdog: the run passed %0d clk cycles", cycle_limit));
        finish_run();
      end
    end
  end

  // ==========================================================================
  // Case files
  // ==========================================================================

  function automatic bit file_exists(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  task automatic require_file(input string path);
    if (!file_exists(path)) begin
      report($sformatf("cannot open %s", path));
      finish_run();
    end
  endtask

  task automatic load_case(input string name);
    string base;
    base = {case_folder, "/", name};
    require_file({base, "_cfg.hex"});
    for (int i = 0; i < CFG_WORDS; i++)
      cfg[i] = '0;
    $readmemh({base, "_cfg.hex"}, cfg);
    if (cfg[CFG_TILE_EDGE] != 32'(TILE_EDGE)) begin
      report($sformatf("case %s is for a tile edge of %0d, the design's is %0d", name,
                       cfg[CFG_TILE_EDGE], TILE_EDGE));
      finish_run();
    end
    if (cfg[CFG_BEATS] > 0) begin
      require_file({base, "_in.hex"});
      source.load({base, "_in.hex"}, int'(cfg[CFG_BEATS]));
    end
    if (cfg[CFG_TILES] > 0) begin
      require_file({base, "_tiles.hex"});
      require_file({base, "_out.hex"});
      sink.load({base, "_tiles.hex"}, int'(cfg[CFG_TILES]), {base, "_out.hex"},
                int'(cfg[CFG_BLOCKS]));
    end
    if (cfg[CFG_BEATS] > 0 && cfg[CFG_PHASES] == 0)
      report($sformatf("case error: %s has beats but no phase", name));
    if (cfg[CFG_PROFILES] != 0) begin
      require_file({base, "_profile.hex"});
      $readmemh({base, "_profile.hex"}, profile);
    end
  endtask

  function automatic int phase_beat(input int phase);
    return int'(cfg[CFG_PHASE_TABLE + 2 * phase]);
  endfunction

  function automatic int phase_tile(input int phase);
    return int'(cfg[CFG_PHASE_TABLE + 2 * phase + 1]);
  endfunction

  function automatic int parameter_word(input int index);
    return int'(cfg[CFG_PARAMETERS + index]);
  endfunction

  function automatic logic [31:0] control_word(input int phase, input int index);
    return cfg[CFG_CONTROL + 8 * phase + index];
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  function automatic int core_reset_cycles();
    int pclk_bound;
    pclk_bound = int'(CORE_RESET_PCLK * PCLK_PERIOD_NS / period_ns) + 1;
    return (pclk_bound > CORE_RESET_CLK) ? pclk_bound : CORE_RESET_CLK;
  endfunction

  // rst_n falls just after a clk edge and is sampled low by exactly the
  // minimum number of clk edges.
  task automatic pulse_core_reset();
    int length;
    length = core_reset_cycles();
    #1ps;
    rst_n      = 1'b0;
    may_accept = 1'b0;
    repeat (length) @(posedge clk);
    #1ps;
    rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset();
    realtime length;
    length = APB_RESET_PCLK * PCLK_PERIOD_NS * 1ns;
    if (length < APB_RESET_CLK * period_ns * 1ns)
      length = APB_RESET_CLK * period_ns * 1ns;
    presetn = 1'b0;
    #(length);
    presetn = 1'b1;
  endtask

  // Both resets fall together. The APB reset either lasts its minimum and
  // ends first, or with apb_longer ends one pclk period after the core reset.
  // The wait is for the rising edge of rst_n, because a level test made in
  // the time step where rst_n falls would pass before it has fallen.
  task automatic pulse_both_resets(input bit apb_longer);
    fork
      pulse_core_reset();
      begin
        #1ps;
        if (apb_longer) begin
          presetn = 1'b0;
          @(posedge rst_n);
          #(PCLK_PERIOD_NS * 1ns);
          presetn = 1'b1;
        end else begin
          pulse_apb_reset();
        end
      end
    join
  endtask

  // Both resets from the start state, each at its minimum length, released
  // in an order that the seed picks.
  task automatic power_on();
    repeat (2) @(posedge clk);
    pulse_both_resets(seed[0]);
    repeat (8) @(posedge clk);
    checks_on = 1'b1;
  endtask

  // The core answers with PSLVERR until its reset has cleared, so poll.
  task automatic wait_core_ready();
    logic [31:0] data;
    bit error;
    bit aborted;
    for (int attempt = 0; attempt < 20; attempt++) begin
      apb.access(1'b0, ID_ADDR, 32'h0, data, error, aborted);
      if (!error && !aborted) begin
        if (data !== ID_VALUE)
          report($sformatf("ID reads %h, expected %h", data, ID_VALUE));
        return;
      end
    end
    report("the core still refuses APB accesses 20 attempts after reset");
  endtask

  // ==========================================================================
  // Set-up
  // ==========================================================================

  task automatic set_enable(input bit enable);
    if (enable) begin
      may_accept = 1'b1;
      apb.write(CTRL_ADDR, 32'h1);
    end else begin
      apb.write(CTRL_ADDR, 32'h0);
      may_accept = 1'b0;
    end
  endtask

  task automatic configure();
    apb.write(FIBER_KIND_ADDR, cfg[CFG_FIBER_KIND]);
    apb.write(NOISE_SHIFT_ADDR, cfg[CFG_NOISE_SHIFT]);
    apb.write(POWER_SHIFT_ADDR, cfg[CFG_POWER_SHIFT]);
  endtask

  // Only the entries that the sweep broadcasts are loaded.
  task automatic load_profiles();
    if (cfg[CFG_PROFILES][0])
      for (int entry = 0; entry < TILE_SLOTS; entry++)
        apb.write(SUBSEA_ADDR + 16'(4 * entry), profile[entry]);
    if (cfg[CFG_PROFILES][1])
      for (int entry = 0; entry < TILE_SLOTS; entry++)
        apb.write(HIGHWAY_ADDR + 16'(4 * entry), profile[TILE_SLOTS + entry]);
  endtask

  task automatic bring_up(input string name);
    load_case(name);
    power_on();
    wait_core_ready();
    configure();
    load_profiles();
  endtask

  // ==========================================================================
  // Waiting
  // ==========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_source(input int beat, input longint budget, input string what);
    longint deadline;
    deadline = cycle + budget;
    while (source.position < beat && cycle < deadline)
      @(posedge clk);
    if (source.position < beat)
      report($sformatf("%s: the input took %0d of %0d beats in %0d cycles", what,
                       source.position, beat, budget));
  endtask

  task automatic wait_tiles(input int tile, input longint budget, input string what);
    longint deadline;
    deadline = cycle + budget;
    while (sink.tile_index < tile && cycle < deadline)
      @(posedge clk);
    if (sink.tile_index < tile)
      report($sformatf("%s: tile %0d of %0d delivered after %0d cycles", what,
                       sink.tile_index, tile, budget));
  endtask

  task automatic wait_status_idle(input longint budget, input string what);
    logic [31:0] status;
    longint deadline;
    deadline = cycle + budget;
    do begin
      apb.read(STATUS_ADDR, status);
    end while (status[STATUS_BUSY] && cycle < deadline);
    if (status[STATUS_BUSY])
      report($sformatf("%s: STATUS busy after %0d cycles", what, budget));
  endtask

  task automatic check_counters(input int tiles_in, input int tiles_out, input int dropped,
                                input string what);
    apb.check(TILES_IN_ADDR, 32'(tiles_in), 32'hFFFF, {what, ": TILES_IN"});
    apb.check(TILES_OUT_ADDR, 32'(tiles_out), 32'hFFFF, {what, ": TILES_OUT"});
    apb.check(TILES_DROP_ADDR, 32'(dropped), 32'hFFFF, {what, ": TILES_DROPPED"});
  endtask

  task automatic check_and_clear_errors(input logic [31:0] expected, input string what);
    apb.check(ERR_ADDR, expected, 32'h1F, {what, ": ERR"});
    if (expected != 0) begin
      apb.write(ERR_ADDR, expected);
      apb.check(ERR_ADDR, 32'h0, 32'h1F, {what, ": ERR after clearing"});
    end
  endtask

  // ==========================================================================
  // End of run
  // ==========================================================================

  task automatic finish_run();
    int unsigned total;
    total = errors + source.errors + sink.errors + apb.errors;
    $display("FIGURE cycles %0d", cycle);
    $display("NOTE tb: %0d core resets, shortest %0d clk cycles, %0d at the minimum of %0d",
             core_resets, core_reset_shortest, core_resets_at_minimum, CORE_RESET_CLK);
    $display("NOTE tb: %0d APB resets, shortest %0d ps, %0d at the minimum of %0d ps",
             apb_resets, apb_reset_shortest_ps, apb_resets_at_minimum, apb_reset_minimum_ps());
    $display("NOTE tb: %0d pclk edges in an APB reset met an access in its access phase",
             apb_reset_accesses);
    $display("run %s seed %0d: %0d tiles and %0d APB transfers checked, %0d errors", test_name,
             seed, sink.tiles_received, apb.transfers, total);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
    forever @(posedge clk);
  endtask

  // Every expected tile of the phases run has been delivered.
  task automatic expect_all_delivered(input string what);
    if (!sink.complete())
      report($sformatf("%s: %0d of %0d tiles delivered", what, sink.tile_index,
                       sink.tile_limit));
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  `include "fkns_tb_tests.svh"

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "tests/cases";
    #0;
    random_state = seed * 32'h2C1B_3C6D + 32'h297A_2D39;
    source.seed(seed);
    sink.seed(seed + 1);
    $display("run %s seed %0d clk %0.3f ns pclk phase %0d ps tile edge %0d", test_name, seed,
             period_ns, pclk_phase_ps, TILE_EDGE);
    case (test_name)
      "workload":     test_workload();
      "reset_core":   test_reset_core();
      "reset_apb":    test_reset_apb();
      "reset_both":   test_reset_both();
      "framing":      test_framing();
      "backpressure": test_backpressure();
      "profile":      test_profile();
      "noise":        test_noise();
      "gain_edges":   test_gain_edges();
      "mbist":        test_mbist();
      "registers":    test_registers();
      "roundtrip":    test_roundtrip();
      default:        report($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
