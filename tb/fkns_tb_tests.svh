// ============================================================================
// fkns_tb_tests.svh    Test sequences of the top-level testbench
// ============================================================================

  // ==========================================================================
  // Shared sequences
  // ==========================================================================

  // Phases first to last - 1 back to back, with the register writes that each
  // phase asks for. Writes wait for every earlier tile, so that the tile a
  // setting first applies to is known.
  task automatic run_phases(input int first, input int last, input longint budget);
    logic [31:0] flags;
    for (int phase = first; phase < last; phase++) begin
      flags = control_word(phase, 0);
      if (flags[4:1] != 0 && !flags[CONTROL_WAIT])
        report($sformatf("case error: phase %0d writes registers without waiting", phase));
      if (flags[CONTROL_WAIT]) begin
        wait_tiles(phase_tile(phase), budget, $sformatf("before phase %0d", phase));
        wait_status_idle(4000, $sformatf("before phase %0d", phase));
      end
      if (flags[CONTROL_NOISE_SHIFT])
        apb.write(NOISE_SHIFT_ADDR, control_word(phase, 1));
      if (flags[CONTROL_POWER_SHIFT])
        apb.write(POWER_SHIFT_ADDR, control_word(phase, 2));
      if (flags[CONTROL_RESTART])
        apb.write(NOISE_RESTART_ADDR, control_word(phase, 3));
      if (flags[CONTROL_FIBER_KIND])
        apb.write(FIBER_KIND_ADDR, control_word(phase, 4));
      source.start(phase_beat(phase), phase_beat(phase + 1));
      wait_source(phase_beat(phase + 1), budget, $sformatf("phase %0d", phase));
    end
  endtask

  task automatic check_register_defaults(input string what);
    apb.check(CTRL_ADDR, 32'h0, 32'h1, {what, ": CTRL"});
    apb.check(STATUS_ADDR, 32'h0, 32'hF, {what, ": STATUS"});
    apb.check(ERR_ADDR, 32'h0, 32'h1F, {what, ": ERR"});
    apb.check(FIBER_KIND_ADDR, 32'h0, 32'hFF, {what, ": FIBER_KIND"});
    apb.check(NOISE_SHIFT_ADDR, NOISE_SHIFT_RESET, 32'hF, {what, ": NOISE_SHIFT"});
    apb.check(POWER_SHIFT_ADDR, 32'h0, 32'hFFFF_FFFF, {what, ": POWER_SHIFT"});
    check_counters(0, 0, 0, what);
  endtask

  function automatic logic [15:0] profile_address(input int index);
    return (index < TILE_SLOTS) ? SUBSEA_ADDR + 16'(4 * index)
                                : HIGHWAY_ADDR + 16'(4 * (index - TILE_SLOTS));
  endfunction

  // Entries of the loaded kinds read back equal to what was written.
  task automatic check_profile_sample(input int count, input string what);
    int index;
    for (int i = 0; i < count; i++) begin
      index = random_range(0, 2 * TILE_SLOTS - 1);
      if (!cfg[CFG_PROFILES][index / TILE_SLOTS])
        index = cfg[CFG_PROFILES][0] ? index % TILE_SLOTS : TILE_SLOTS + index % TILE_SLOTS;
      apb.check(profile_address(index), profile[index], 32'hFFFF_FFFF,
                $sformatf("%s: profile entry %0d", what, index));
    end
  endtask

  task automatic finish_checks(input int tiles_in, input int tiles_out, input int dropped,
                               input string what);
    wait_status_idle(4000, what);
    check_counters(tiles_in, tiles_out, dropped, what);
    check_and_clear_errors(32'h0, what);
    expect_all_delivered(what);
  endtask

  // A reset while tiles are in flight. The input keeps offering the rest of
  // its tile through the reset, as an upstream that does not see the reset
  // would, and then goes on with the next phase. kind 0 is the core reset
  // alone and kind 2 both resets.
  task automatic reset_and_resume(input int kind, input int next_phase, input string what,
                                  output bit remainder);
    logic [31:0] data;
    bit          error;
    bit          aborted;

    if (kind == 0) begin
      fork
        pulse_core_reset();
      join_none
    end else begin
      fork
        pulse_both_resets(random_range(0, 1) == 1);
      join_none
    end
    wait_cycles(RESET_GRACE + 2);
    source.jump_after_tile(phase_beat(next_phase), phase_beat(next_phase + 1));
    wait (rst_n === 1'b1 && presetn === 1'b1);

    // first cycle after the reset: a beat is offered and an APB read starts
    if (in_valid !== 1'b1)
      report($sformatf("%s: bench offered no beat when the reset ended", what));
    remainder = (source.in_tile_beats != 0);
    apb.access(1'b0, NOISE_SHIFT_ADDR, 32'h0, data, error, aborted);
    if (aborted)
      report($sformatf("%s: first read after the reset aborted", what));
    else if (!error && data[3:0] !== NOISE_SHIFT_RESET[3:0])
      report($sformatf("%s: first read after the reset gave NOISE_SHIFT %h", what, data));

    sink.expect_tiles(phase_tile(next_phase), phase_tile(next_phase + 1));
    wait_core_ready();
    check_register_defaults({what, ", after reset"});
    configure();
    set_enable(1'b1);

    // the rest of the cut tile is dropped as short
    wait_source(phase_beat(next_phase) + TILE_BEATS, 20000, what);
    wait_cycles(40);
    apb.check(TILES_DROP_ADDR, remainder ? 32'h1 : 32'h0, 32'hFFFF,
              {what, ": TILES_DROPPED after the cut tile"});
    check_and_clear_errors(remainder ? (32'h1 << ERR_SHORT) : 32'h0, {what, ", cut tile"});
  endtask

  // Steps one reset edge through every clk cycle of an APB transfer. kind 0
  // is the core reset, 1 the APB reset and 2 both. The core reset ends a
  // transfer with OKAY and its effect or with PSLVERR, and a profile write
  // that ends with PSLVERR leaves the old or the new entry. The APB reset ends
  // the transfer at once, and a write may or may not take effect. The first
  // access after the reset starts in its first pclk cycle. Both resets
  // together are given twice in each cycle, once with the APB reset at its
  // minimum length and once with it ending after the core reset.
  task automatic step_reset_through_transfer(input int kind, input bit write, input int entry,
                                             input string what);
    logic [15:0] address;
    logic [15:0] neighbour_address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] neighbour_value;
    logic [31:0] data;
    logic [31:0] value;
    bit          error;
    bit          aborted;
    bit          first_error;
    bit          first_aborted;
    bit          profile_target;
    longint      start_cycle;
    realtime     reset_time;
    bit          finished;
    int unsigned started;
    int          length;
    int          orders;
    int          step;
    bit          apb_longer;
    int          okay_count;
    int          error_count;
    int          abort_count;
    string       label;

    profile_target = write && kind != 1;
    address        = profile_target ? profile_address(entry) : NOISE_SHIFT_ADDR;
    neighbour_address = profile_address(entry ^ 1);
    okay_count  = 0;
    error_count = 0;
    abort_count = 0;

    // length of an undisturbed transfer
    start_cycle = 0;
    started     = apb.starts;
    fork
      apb.access(write, address, profile_target ? profile[entry] : 32'h7, data, error, aborted);
      begin
        wait (apb.starts != started);
        start_cycle = cycle;
      end
    join
    length = int'(cycle - start_cycle) + 1;
    if (error || aborted)
      report($sformatf("%s: undisturbed transfer failed", what));
    if (!profile_target)
      apb.write(NOISE_SHIFT_ADDR, 32'h7);

    orders = (kind == 2) ? 2 : 1;
    for (int trial = 0; trial < orders * (length + 2); trial++) begin
      step       = trial / orders;
      apb_longer = (trial % orders) == 1;
      label      = $sformatf("%s, reset at clk %0d of %0d", what, step, length);
      if (kind == 2)
        label = {label, apb_longer ? ", APB reset ending last" : ", APB reset at its minimum"};

      if (profile_target) begin
        old_value       = profile[entry];
        new_value       = {next_random()};
        neighbour_value = profile[entry ^ 1];
      end else begin
        old_value = 32'h7;
        new_value = 32'(8 + step % 7);
        apb.write(NOISE_SHIFT_ADDR, old_value);
      end

      started = apb.starts;
      fork
        apb.access(write, address, new_value, data, error, aborted);
        begin
          wait (apb.starts != started);
          repeat (step) @(posedge clk);
          reset_time = $realtime + 1ps;
          case (kind)
            0:       pulse_core_reset();
            1:       begin #1ps; pulse_apb_reset(); end
            default: pulse_both_resets(apb_longer);
          endcase
        end
      join
      wait (rst_n === 1'b1 && presetn === 1'b1);
      finished = apb.end_time < reset_time;

      if (aborted)
        abort_count++;
      else if (error)
        error_count++;
      else
        okay_count++;

      // first access after the reset
      if (kind == 1) begin
        apb.access(1'b0, NOISE_SHIFT_ADDR, 32'h0, value, first_error, first_aborted);
        if (first_error || first_aborted)
          report({label, ": first read after the APB reset failed"});
        else if (write && !aborted && value[3:0] != new_value[3:0])
          report($sformatf("%s: NOISE_SHIFT %h after a completed write of %h", label, value,
                           new_value));
        else if (write && value[3:0] != new_value[3:0] && value[3:0] != old_value[3:0])
          report($sformatf("%s: NOISE_SHIFT %h after the write of %h over %h", label, value,
                           new_value, old_value));
        else if (!write && value[3:0] != old_value[3:0])
          report($sformatf("%s: NOISE_SHIFT %h after the APB reset, expected %h", label, value,
                           old_value));
      end else begin
        apb.access(1'b0, ID_ADDR, 32'h0, value, first_error, first_aborted);
        if (first_aborted)
          report({label, ": first read after the reset aborted"});
        else if (!first_error && value !== ID_VALUE)
          report($sformatf("%s: first read after the reset gave ID %h", label, value));
        wait_core_ready();
      end

      // outcome of the transfer
      case (kind)
        0: begin
          if (aborted)
            report({label, ": the core reset aborted the transfer"});
          if (step == 0 && !error)
            report({label, ": a transfer that met the core reset ended without PSLVERR"});
          if (finished && (error || aborted))
            report({label, ": a transfer finished before the reset failed"});
        end
        1: begin
          if (error)
            report({label, ": the APB reset ended a transfer with PSLVERR"});
          if (finished && aborted)
            report({label, ": a transfer finished before the reset was aborted"});
        end
        default: begin
          if (finished && (error || aborted))
            report({label, ": a transfer finished before the reset failed"});
        end
      endcase

      // A profile write that meets the core reset ends with PSLVERR and leaves
      // the old or the new entry, and one that meets the APB reset may or may
      // not take effect.
      if (profile_target) begin
        apb.read(address, value);
        if (aborted || error) begin
          if (value !== old_value && value !== new_value)
            report($sformatf("%s: entry %h, neither %h nor %h", label, value, old_value,
                             new_value));
        end else if (value !== new_value) begin
          report($sformatf("%s: entry %h after OKAY, expected %h", label, value, new_value));
        end
        profile[entry] = value;
        apb.check(neighbour_address, neighbour_value, 32'hFFFF_FFFF,
                  {label, ": neighbouring entry"});
      end else if (!write) begin
        if (!error && !aborted && data[3:0] !== old_value[3:0])
          report($sformatf("%s: read gave %h with OKAY, expected %h", label, data, old_value));
      end

      if (kind != 1)
        apb.check(NOISE_SHIFT_ADDR, NOISE_SHIFT_RESET, 32'hF, {label, ": NOISE_SHIFT reset"});

      // A write lost or kept by the APB reset must not come back later.
      if (kind == 1 && write) begin
        apb.write(NOISE_SHIFT_ADDR, 32'h3);
        wait_cycles(100);
        apb.check(NOISE_SHIFT_ADDR, 32'h3, 32'hF, {label, ": NOISE_SHIFT after a rewrite"});
      end
    end

    $display("NOTE %0t tb: %s: %0d OKAY, %0d PSLVERR, %0d aborted in %0d resets, clk 0 to %0d",
             $time, what, okay_count, error_count, abort_count, orders * (length + 2), length + 1);
  endtask

  // ==========================================================================
  // workload: peak load and sustained rate
  // ==========================================================================

  // Mean cycles between the finished tiles of each partition from tile first
  // to tile last of the order. The tiles rotate over the fibers, so this is
  // each partition's own tile interval under sustained load.
  task automatic check_tile_interval(input int first, input int last);
    longint start_cycle;
    longint previous;
    longint interval;
    longint worst;
    longint longest;
    int     worst_partition;
    int     count;

    worst           = 0;
    longest         = 0;
    worst_partition = 0;
    for (int partition = 0; partition < 4; partition++) begin
      count = 0;
      for (int tile = first; tile <= last; tile++) begin
        if (int'(sink.tiles[tile][18:16]) / 2 != partition)
          continue;
        if (count == 0)
          start_cycle = sink.tile_end_cycle[tile];
        else if (sink.tile_end_cycle[tile] - previous > longest)
          longest = sink.tile_end_cycle[tile] - previous;
        previous = sink.tile_end_cycle[tile];
        count++;
      end
      if (count < 2) begin
        report($sformatf("partition %0d finished %0d tiles in the rate window", partition, count));
        continue;
      end
      interval = (previous - start_cycle) / (count - 1);
      $display("NOTE tb: partition %0d: %0d tiles, one every %0d cycles", partition, count,
               interval);
      if (interval > worst) begin
        worst           = interval;
        worst_partition = partition;
      end
    end
    $display("FIGURE tile_interval %0d", worst);
    $display("NOTE tb: tile interval %0d cycles (partition %0d), longest gap %0d, limit %0d", worst,
             worst_partition, longest, TILE_INTERVAL_LIMIT);
    if (worst > TILE_INTERVAL_LIMIT)
      report($sformatf("partition %0d finishes a tile every %0d cycles, more than %0d",
                       worst_partition, worst, TILE_INTERVAL_LIMIT));
  endtask

  task automatic test_workload();
    int     total;
    int     first;
    int     last;
    longint cycles;
    longint rate;

    bring_up("workload");
    total       = int'(cfg[CFG_TILES]);
    cycle_limit = cycle + 150000;
    sink.expect_tiles(0, total);
    sink.set_ready(0, 1, 1, 1, 1);
    set_enable(1'b1);
    run_phases(0, int'(cfg[CFG_PHASES]), 120000);
    wait_tiles(total, 40000, "workload");

    first = parameter_word(0);
    last  = parameter_word(1);
    if (sink.tile_index > last) begin
      cycles = sink.tile_start_cycle[last] - sink.tile_start_cycle[first];
      rate   = longint'(last) - longint'(first);
      rate   = rate * TILE_SAMPLES * 1000 / cycles;
      $display("FIGURE samples_per_kcycle %0d", rate);
      $display("FIGURE power_from_ns %0d", longint'(sink.tile_start_time[first]));
      $display("FIGURE power_to_ns %0d", longint'(sink.tile_start_time[last]));
      $display("NOTE tb: tiles %0d to %0d in %0d cycles", first, last, cycles);
      if (rate < 2000)
        report($sformatf("%0d samples per 1,000 cycles, fewer than two per cycle", rate));
    end else begin
      report($sformatf("tile %0d of the rate window never started", last));
    end

    finish_checks(total, total, 0, "workload");
    if (sink.complete())
      check_tile_interval(first, last);
  endtask

  // ==========================================================================
  // backpressure: credit-based order with out_ready held low
  // ==========================================================================

  task automatic test_backpressure();
    int total;
    int stalled_at;
    bit done;

    bring_up("backpressure");
    total       = int'(cfg[CFG_TILES]);
    cycle_limit = cycle + 200000;
    sink.expect_tiles(0, total);
    sink.set_ready(2, 1, 1, 1, 1);
    set_enable(1'b1);

    // With out_ready low the first group finishes and waits in its buffers,
    // and the next group stalls at in_ready once its partition is full.
    source.start(phase_beat(0), phase_beat(1));
    wait_source(phase_beat(1), 20000, "held group");
    wait_cycles(parameter_word(0));
    source.start(phase_beat(1), phase_beat(2));
    wait_cycles(parameter_word(1));
    stalled_at = source.position;
    wait_cycles(3000);
    if (source.position != stalled_at)
      report($sformatf("input still taken with out_ready low (beat %0d to %0d)", stalled_at,
                       source.position));
    if (stalled_at < parameter_word(2) || stalled_at > parameter_word(2) + parameter_word(3))
      report($sformatf("input stalled at beat %0d, expected %0d to %0d", stalled_at,
                       parameter_word(2), parameter_word(2) + parameter_word(3)));
    if (sink.beats_received != 0)
      report("beats received while out_ready was low");

    done = 1'b0;
    source.gap_permille = 50;
    fork
      while (!done) begin
        sink.set_ready(1, 200, 5000, 20, 1500);
        wait_cycles(9000);
        sink.set_ready(3, 1, 1, 1, 1);
        wait_cycles(2000);
      end
    join_none
    wait_source(phase_beat(2), 150000, "backpressure");
    wait_tiles(total, 80000, "backpressure");
    done = 1'b1;
    sink.set_ready(0, 1, 1, 1, 1);
    finish_checks(total, total, 0, "backpressure");
  endtask

  // ==========================================================================
  // framing: short, long, tag change, lost and extra beats, reset sweep
  // ==========================================================================

  task automatic test_framing();
    int marks;
    int sweeps;
    int position;
    int final_tiles;
    bit remainder;
    bit good_after;
    int stalled_at;
    longint deadline;

    bring_up("framing");
    cycle_limit = cycle + 250000;
    sink.expect_tiles(phase_tile(0), phase_tile(1));
    sink.set_ready(0, 1, 1, 1, 1);
    set_enable(1'b1);

    // defects, with the counters and error bits read after each
    marks = parameter_word(0);
    source.start(phase_beat(0), phase_beat(0));
    for (int mark = 0; mark < marks; mark++) begin
      source.limit = parameter_word(1 + 4 * mark);

      // Enable cleared inside a tile stops the input, and the tile goes on
      // when it is set again.
      if (mark == 0) begin
        deadline = cycle + 4000;
        while (source.in_tile_beats < TILE_BEATS * 300 / 1024 && cycle < deadline)
          @(posedge clk);
        set_enable(1'b0);
        stalled_at = source.position;
        wait_cycles(300);
        if (source.position != stalled_at)
          report("beats taken with the input disabled");
        set_enable(1'b1);
      end
      wait_source(source.limit, 30000, $sformatf("framing mark %0d", mark));
      wait_cycles(40);
      apb.check(TILES_IN_ADDR, cfg[CFG_PARAMETERS + 2 + 4 * mark], 32'hFFFF,
                $sformatf("framing mark %0d: TILES_IN", mark));
      apb.check(TILES_DROP_ADDR, cfg[CFG_PARAMETERS + 3 + 4 * mark], 32'hFFFF,
                $sformatf("framing mark %0d: TILES_DROPPED", mark));
      check_and_clear_errors(cfg[CFG_PARAMETERS + 4 + 4 * mark],
                             $sformatf("framing mark %0d", mark));
    end
    wait_source(phase_beat(1), 30000, "framing defects");
    wait_tiles(phase_tile(1), 60000, "framing defects");

    // A core reset cuts a tile at each position of the sweep. The rest of the
    // cut tile is dropped as short and the next tile is framed correctly.
    // Beats taken in the first cycles of the reset can close the tile, and
    // then the reset cuts the good tile behind it instead.
    sweeps = parameter_word(120);
    for (int phase = 1; phase <= sweeps; phase++) begin
      position = parameter_word(120 + phase);
      if (position > 16 && position < TILE_BEATS - 24)
        position += random_range(-8, 8);
      source.start(phase_beat(phase), phase_beat(phase + 1));
      deadline = cycle + 20000;
      while (source.in_tile_beats < position && cycle < deadline)
        @(posedge clk);
      fork
        pulse_core_reset();
      join_none
      wait_cycles(RESET_GRACE + 2);
      wait (rst_n === 1'b1);
      remainder  = (source.in_tile_beats != 0);
      good_after = (source.position <= phase_beat(phase) + TILE_BEATS);
      $display("NOTE %0t tb: reset at beat %0d, %0d beats taken during the reset, %0d left",
               $time, position, reset_beats, remainder ? TILE_BEATS - source.in_tile_beats : 0);
      sink.expect_tiles(phase_tile(phase) + (good_after ? 0 : 1),
                        (phase == sweeps) ? phase_tile(phase + 2) : phase_tile(phase + 1));
      wait_core_ready();
      check_counters(0, 0, 0, $sformatf("framing sweep at beat %0d, after reset", position));
      configure();
      set_enable(1'b1);
      wait_source(phase_beat(phase + 1), 20000, $sformatf("framing sweep at beat %0d", position));
      wait_cycles(40);
      apb.check(TILES_IN_ADDR, good_after ? 32'h1 : 32'h0, 32'hFFFF,
                $sformatf("framing sweep at beat %0d: TILES_IN", position));
      apb.check(TILES_DROP_ADDR, remainder ? 32'h1 : 32'h0, 32'hFFFF,
                $sformatf("framing sweep at beat %0d: TILES_DROPPED", position));
      check_and_clear_errors(remainder ? (32'h1 << ERR_SHORT) : 32'h0,
                             $sformatf("framing sweep at beat %0d", position));
    end

    // good tiles after the last reset
    source.start(phase_beat(sweeps + 1), phase_beat(sweeps + 2));
    wait_source(phase_beat(sweeps + 2), 20000, "framing final tiles");
    wait_tiles(phase_tile(sweeps + 2), 60000, "framing final tiles");
    final_tiles = phase_tile(sweeps + 2) - sink.first_tile;
    finish_checks(final_tiles, final_tiles, remainder ? 1 : 0, "framing");
  endtask

  // ==========================================================================
  // reset_core: the core reset alone
  // ==========================================================================

  // A core reset at each of a run of consecutive cycles after the last beat
  // of a tile on partition 0, across the start of its gain pass. The pass
  // starts at a slot boundary and the slots count from the end of the last
  // reset, so the tile is started in the same cycle of a slot every time and
  // each reset meets the pass at its own step. Every reset discards the tile.
  task automatic sweep_reset_over_gain_start(input string what);
    int     phase;
    int     first;
    int     resets;
    int     delay;
    longint last_beat;
    longint deadline;
    string  label;

    phase  = parameter_word(3);
    first  = parameter_word(4);
    resets = parameter_word(5);
    if (phase_beat(phase + 1) - phase_beat(phase) != TILE_BEATS
        || phase_tile(phase + 1) != phase_tile(phase) || resets == 0)
      report($sformatf("case error: phase %0d is not one tile without a result", phase));

    for (int index = 0; index < resets; index++) begin
      delay = first + index;
      label = $sformatf("%s, reset %0d cycles after the last beat", what, delay);

      // the same cycle of a slot every time
      @(posedge clk);
      while ((cycle - core_reset_end_cycle) % 4 != 0)
        @(posedge clk);
      #1ps;
      source.start(phase_beat(phase), phase_beat(phase + 1));

      // the edge that takes the last beat
      deadline = cycle + 4 * TILE_BEATS;
      do begin
        @(posedge clk);
      end while (!(in_valid === 1'b1 && in_ready === 1'b1 && in_last === 1'b1)
                 && cycle < deadline);
      last_beat = cycle;
      if (cycle >= deadline) begin
        report({label, ": the input did not take the tile"});
        return;
      end

      wait_cycles(40);
      check_counters(1, 0, 0, {label, ", before the reset"});
      if (cycle - last_beat >= delay)
        report($sformatf("%s: the checks took %0d cycles", label, cycle - last_beat));
      while (cycle - last_beat < delay)
        @(posedge clk);
      pulse_core_reset();

      wait_core_ready();
      check_counters(0, 0, 0, {label, ", after the reset"});
      apb.check(STATUS_ADDR, 32'h0, 32'hF, {label, ", after the reset: STATUS"});
      set_enable(1'b1);
    end

    // The sink expects no tile yet, so a beat of a discarded tile fails there.
    wait_cycles(2 * TILE_INTERVAL_LIMIT);
    set_enable(1'b0);
    check_register_defaults({what, ", at the end"});
    $display("NOTE %0t tb: %s: %0d resets, %0d to %0d cycles after the last beat", $time, what,
             resets, first, first + resets - 1);
  endtask

  task automatic test_reset_core();
    longint target;
    int     tiles;
    bit     cut;

    bring_up("reset_core");

    // over the start of partition 0's gain pass, before the traffic
    cycle_limit = cycle + 40000
                  + longint'(parameter_word(5)) * (parameter_word(4) + 8 * TILE_BEATS);
    set_enable(1'b1);
    sweep_reset_over_gain_start("core reset over the gain start");
    configure();

    cycle_limit = cycle + 300000;
    sink.set_ready(1, 20, 400, 50, 800);
    sink.expect_tiles(phase_tile(0), phase_tile(1));
    set_enable(1'b1);

    // in mid-traffic, once output has started
    source.start(phase_beat(0), phase_beat(1));
    target = longint'(random_range(parameter_word(0), parameter_word(1)));
    while (sink.beats_received < target && cycle < cycle_limit)
      @(posedge clk);
    reset_and_resume(0, 1, "core reset in traffic", cut);
    check_profile_sample(8, "core reset in traffic");
    wait_source(phase_beat(2), 60000, "after the core reset");
    wait_tiles(phase_tile(2), 60000, "after the core reset");

    // with every unit idle and its clock stopped
    wait_status_idle(4000, "before the idle reset");
    wait_cycles(200);
    reset_and_resume(0, 2, "core reset while idle", cut);
    if (cut)
      report("the idle reset cut a tile");
    wait_source(phase_beat(3), 60000, "after the idle reset");
    wait_tiles(phase_tile(3), 60000, "after the idle reset");
    tiles = phase_tile(3) - phase_tile(2);
    finish_checks(tiles, tiles, 0, "reset_core");

    step_reset_through_transfer(0, 1'b1, parameter_word(2), "core reset through a write");
    step_reset_through_transfer(0, 1'b0, parameter_word(2), "core reset through a read");
  endtask

  // ==========================================================================
  // reset_apb: the APB reset alone
  // ==========================================================================

  task automatic test_reset_apb();
    int          total;
    int          resets_left;
    longint      next_reset;
    logic [31:0] data;
    logic [31:0] noise_shift;
    bit          error;
    bit          aborted;
    int          index;
    int          choice;
    int unsigned started;

    // The master of this run keeps psel and penable through the first pclk
    // edge of each APB reset, so that pready at that edge is judged.
    apb.synchronous_reset = 1'b1;

    bring_up("reset_apb");
    total       = int'(cfg[CFG_TILES]);
    cycle_limit = cycle + 300000;
    noise_shift = cfg[CFG_NOISE_SHIFT];
    sink.set_ready(1, 20, 400, 50, 800);
    sink.expect_tiles(0, total);
    set_enable(1'b1);
    source.start(phase_beat(0), phase_beat(1));

    // Registers are read throughout the traffic, and the APB reset lands in
    // some of those transfers. The core and its traffic must not notice.
    resets_left = parameter_word(0);
    next_reset  = cycle + longint'(random_range(parameter_word(1), parameter_word(2)));
    while ((!sink.complete() || resets_left > 0) && cycle < cycle_limit) begin
      started = apb.starts;
      choice = random_range(0, 2);
      index  = cfg[CFG_PROFILES][1] ? TILE_SLOTS + random_range(0, TILE_SLOTS - 1)
                                    : random_range(0, TILE_SLOTS - 1);
      if (resets_left > 0 && cycle >= next_reset) begin
        fork
          apb.access(1'b0, NOISE_SHIFT_ADDR, 32'h0, data, error, aborted);
          begin
            wait (apb.starts != started);
            repeat (random_range(0, 40)) @(posedge clk);
            #1ps;
            pulse_apb_reset();
          end
        join
        if (error)
          report("APB reset in traffic: the interrupted read ended with PSLVERR");
        apb.check(NOISE_SHIFT_ADDR, noise_shift, 32'hF, "first read after the APB reset");
        resets_left--;
        next_reset = cycle + longint'(random_range(parameter_word(1), parameter_word(2)));
      end else if (choice == 0) begin
        apb.check(NOISE_SHIFT_ADDR, noise_shift, 32'hF, "NOISE_SHIFT in traffic");
      end else if (choice == 1) begin
        apb.check(profile_address(index), profile[index], 32'hFFFF_FFFF,
                  "profile entry in traffic");
      end else begin
        apb.check(FIBER_KIND_ADDR, cfg[CFG_FIBER_KIND], 32'hFF, "FIBER_KIND in traffic");
      end
    end
    wait_tiles(total, 60000, "reset_apb");
    finish_checks(total, total, 0, "reset_apb");

    step_reset_through_transfer(1, 1'b1, 0, "APB reset through a write");
    step_reset_through_transfer(1, 1'b0, 0, "APB reset through a read");
    if (apb_reset_accesses == 0)
      report("reset_apb: no APB reset met an access in its access phase at a pclk edge");
  endtask

  // ==========================================================================
  // reset_both: both resets together
  // ==========================================================================

  task automatic test_reset_both();
    longint target;
    int     tiles;
    bit     cut;

    bring_up("reset_both");
    cycle_limit = cycle + 300000;
    sink.set_ready(1, 20, 400, 50, 800);
    sink.expect_tiles(phase_tile(0), phase_tile(1));
    set_enable(1'b1);

    source.start(phase_beat(0), phase_beat(1));
    target = longint'(random_range(parameter_word(0), parameter_word(1)));
    while (sink.beats_received < target && cycle < cycle_limit)
      @(posedge clk);
    reset_and_resume(2, 1, "both resets in traffic", cut);
    check_profile_sample(8, "both resets in traffic");
    wait_source(phase_beat(2), 60000, "after both resets");
    wait_tiles(phase_tile(2), 60000, "after both resets");
    tiles = phase_tile(2) - phase_tile(1);
    finish_checks(tiles, tiles, cut ? 1 : 0, "reset_both");

    step_reset_through_transfer(2, 1'b1, parameter_word(2), "both resets through a write");
    step_reset_through_transfer(2, 1'b0, parameter_word(2), "both resets through a read");
  endtask

  // ==========================================================================
  // profile: load, read back, and a write during a gain pass
  // ==========================================================================

  task automatic test_profile();
    int          total;
    int          changes;
    int          word;
    int          index;
    logic [15:0] address;
    logic [31:0] value;

    bring_up("profile");
    total       = int'(cfg[CFG_TILES]);
    cycle_limit = cycle + 250000;

    // read back, sampled and one whole SRAM word of each kind
    check_profile_sample(parameter_word(0), "profile read back");
    for (int kind = 0; kind < 2; kind++) begin
      word = random_range(0, SWEEP_WORDS - 1);
      for (int i = 0; i < 8; i++) begin
        index = TILE_SLOTS * kind + 8 * word + i;
        apb.check(profile_address(index), profile[index], 32'hFFFF_FFFF,
                  $sformatf("profile word %0d of kind %0d", word, kind));
      end
    end

    sink.expect_tiles(0, total);
    set_enable(1'b1);
    run_phases(0, 1, 60000);
    wait_tiles(phase_tile(1), 60000, "profile tiles");

    // One entry is rewritten while each tile's gain pass is expected to run,
    // so the tile may use the old or the new entry.
    changes = parameter_word(1);
    for (int change = 0; change < changes; change++) begin
      source.start(phase_beat(1 + change), phase_beat(2 + change));
      wait_source(phase_beat(2 + change), 20000, "profile change tile");
      wait_cycles(parameter_word(2 + 3 * change)
                  + random_range(-TILE_BEATS / 10, TILE_BEATS / 10));
      index = parameter_word(3 + 3 * change);
      value = cfg[CFG_PARAMETERS + 4 + 3 * change];
      apb.write(profile_address(index), value);
      profile[index] = value;
    end
    wait_tiles(total, 60000, "profile change tiles");
    for (int change = 0; change < changes; change++) begin
      index = parameter_word(3 + 3 * change);
      apb.check(profile_address(index), profile[index], 32'hFFFF_FFFF,
                "entry written during a gain pass");
    end
    finish_checks(total, total, 0, "profile");
  endtask

  // ==========================================================================
  // noise, gain_edges, roundtrip: tiles against the model
  // ==========================================================================

  task automatic run_case(input string name, input int ready_mode);
    int total;

    bring_up(name);
    total       = int'(cfg[CFG_TILES]);
    cycle_limit = cycle + 250000;
    sink.expect_tiles(0, total);
    if (ready_mode == 1)
      sink.set_ready(1, 10, 300, 100, 2000);
    else
      sink.set_ready(0, 1, 1, 1, 1);
    set_enable(1'b1);
    run_phases(0, int'(cfg[CFG_PHASES]), 60000);
    wait_tiles(total, 60000, name);
    finish_checks(total, total, 0, name);
  endtask

  task automatic test_noise();
    run_case("noise", 1);
  endtask

  task automatic test_gain_edges();
    run_case("gain_edges", 0);
  endtask

  task automatic test_roundtrip();
    run_case("roundtrip", 1);
  endtask

  // ==========================================================================
  // mbist: memory test of every macro
  // ==========================================================================

  task automatic wait_bist_done(input longint budget, input logic [31:0] fail, input string what);
    logic [31:0] status;
    longint deadline;
    deadline = cycle + budget;
    do begin
      wait_cycles(500);
      apb.read(STATUS_ADDR, status);
    end while (!status[STATUS_DONE] && cycle < deadline);
    if (!status[STATUS_DONE])
      report($sformatf("%s: memory test not done after %0d cycles", what, budget));
    if (status[STATUS_RUNNING] || status[STATUS_PASS] != (fail == 0))
      report($sformatf("%s: STATUS %h at the end of the memory test", what, status));
    apb.check(BIST_FAIL_ADDR, fail, 32'h03FF_FFFF, {what, ": BIST_FAIL"});
  endtask

  // BIST_FAIL bits of the macros that the +stuck_macro faults reach, by the
  // order of the interface's table
  function automatic logic [31:0] macro_fails(input string fragment);
    logic [31:0] fails;
    fails    = '0;
    fails[0] = path_contains("fkns_tb.dut.u_profile.u_subsea.u_macro", fragment);
    fails[1] = path_contains("fkns_tb.dut.u_profile.u_highway.u_macro", fragment);
    for (int p = 0; p < 4; p++) begin
      for (int m = 0; m < 4; m++)
        fails[2 + 6 * p + m] = path_contains(
            $sformatf("fkns_tb.dut.u_part%0d.u_buffers.g_macro[%0d].u_sram.u_macro", p, m),
            fragment);
      for (int slot = 0; slot < 2; slot++)
        fails[6 + 6 * p + slot] = path_contains(
            $sformatf("fkns_tb.dut.u_part%0d.u_noise.g_macro[%0d].u_sram.u_macro", p, slot),
            fragment);
    end
    return fails;
  endfunction

  task automatic stuck_macro_fails(output logic [31:0] fails);
    string fragments;
    string fragment;
    int    first;
    fails = '0;
    if (!$value$plusargs("stuck_macro=%s", fragments))
      return;
    first = 0;
    for (int last = 0; last <= fragments.len(); last++) begin
      if (last == fragments.len() || fragments[last] == ",") begin
        fragment = fragments.substr(first, last - 1);
        for (int i = 0; i < fragment.len(); i++) begin
          if (fragment[i] == ":")
            fragment = fragment.substr(0, i - 1);
        end
        if (fragment.len() == 0 || macro_fails(fragment) == 0)
          report($sformatf("stuck_macro %s: a part names no macro", fragments));
        else
          fails |= macro_fails(fragment);
        first = last + 1;
      end
    end
  endtask

  task automatic test_mbist();
    logic [31:0] status;
    longint      budget;

    load_case("mbist");
    power_on();
    wait_core_ready();
    budget      = longint'(parameter_word(0));
    cycle_limit = cycle + 3 * budget + 250000;
    sink.expect_tiles(0, int'(cfg[CFG_TILES]));

    // refused while enabled
    set_enable(1'b1);
    apb.write(BIST_CTRL_ADDR, 32'h1);
    apb.check(STATUS_ADDR, 32'h0, 32'h6, "start while enabled: STATUS");
    check_and_clear_errors(32'h1 << ERR_REFUSED, "start while enabled");

    // refused while a tile is in flight
    source.start(phase_beat(0), phase_beat(1));
    wait_source(phase_beat(1), 4000, "mbist tile");
    set_enable(1'b0);
    apb.check(STATUS_ADDR, 32'h1, 32'h7, "start while busy: STATUS before");
    apb.write(BIST_CTRL_ADDR, 32'h1);
    apb.check(STATUS_ADDR, 32'h1, 32'h7, "start while busy: STATUS after");
    check_and_clear_errors(32'h1 << ERR_REFUSED, "start while busy");
    wait_tiles(phase_tile(1), 60000, "mbist tile");
    wait_status_idle(4000, "mbist tile");

    // a full test, with the accesses it must refuse while it runs
    source.start(phase_beat(1), phase_beat(2));
    apb.write(BIST_CTRL_ADDR, 32'h1);
    apb.check(STATUS_ADDR, 32'h1 << STATUS_RUNNING, 32'h6, "memory test started");
    apb.write_refused(CTRL_ADDR, 32'h1, "enable during the memory test");
    apb.write_refused(SUBSEA_ADDR + 16'h0040, 32'h8000_0000, "subsea entry during the memory test");
    apb.write_refused(HIGHWAY_ADDR + 16'h1FFC, 32'h8000_0000, "highway entry during the memory test");
    apb.read_refused(SUBSEA_ADDR + 16'h0100, "subsea read during the memory test");
    apb.write(BIST_CTRL_ADDR, 32'h1);
    apb.check(ERR_ADDR, 32'h1 << ERR_REFUSED, 32'h1F, "start while a test runs");
    apb.check(CTRL_ADDR, 32'h0, 32'h1, "CTRL after the refused enable");
    apb.check(STATUS_ADDR, 32'h1 << STATUS_RUNNING, 32'h6, "memory test still running");
    wait_bist_done(budget, 32'h0, "first memory test");
    check_and_clear_errors(32'h1 << ERR_REFUSED, "first memory test");
    if (source.accepted != TILE_BEATS)
      report("beats taken during the memory test");
    source.run = 1'b0;

    // a core reset during a test ends it, and the next one passes
    apb.write(BIST_CTRL_ADDR, 32'h1);
    wait_cycles(random_range(200, int'(budget / 8)));
    pulse_core_reset();
    wait_core_ready();
    apb.check(STATUS_ADDR, 32'h0, 32'hF, "STATUS after a reset during the memory test");
    apb.write(BIST_CTRL_ADDR, 32'h1);
    apb.check(STATUS_ADDR, 32'h1 << STATUS_RUNNING, 32'h6, "memory test after the reset");
    wait_bist_done(budget, 32'h0, "memory test after a reset");
    check_and_clear_errors(32'h0, "mbist");

    // every estimate restarts after the test
    configure();
    load_profiles();
    sink.expect_tiles(phase_tile(2), phase_tile(3));
    set_enable(1'b1);
    source.start(phase_beat(2), phase_beat(3));
    wait_source(phase_beat(3), 4000, "tile after the memory test");
    wait_tiles(phase_tile(3), 60000, "tile after the memory test");
    finish_checks(1, 1, 0, "mbist");
  endtask

  // ==========================================================================
  // registers: map, access rules and error bits
  // ==========================================================================

  task automatic test_registers();
    logic [15:0] unmapped [0:9];
    logic [15:0] unaligned [0:5];
    logic [31:0] fails;

    load_case("registers");
    power_on();
    wait_core_ready();
    cycle_limit = cycle + 150000;
    sink.expect_tiles(0, int'(cfg[CFG_TILES]));

    // values after reset
    apb.check(ID_ADDR, ID_VALUE, 32'hFFFF_FFFF, "ID");
    check_register_defaults("after reset");
    apb.check(BIST_FAIL_ADDR, 32'h0, 32'h03FF_FFFF, "BIST_FAIL after reset");

    // read and write registers hold their own bits only
    apb.write(FIBER_KIND_ADDR, 32'hFFFF_FFFF);
    apb.check(FIBER_KIND_ADDR, 32'hFF, 32'hFFFF_FFFF, "FIBER_KIND all ones");
    apb.write(FIBER_KIND_ADDR, 32'h0000_005A);
    apb.check(FIBER_KIND_ADDR, 32'h5A, 32'hFFFF_FFFF, "FIBER_KIND pattern");
    apb.write(NOISE_SHIFT_ADDR, 32'hFFFF_FFFF);
    apb.check(NOISE_SHIFT_ADDR, 32'hF, 32'hFFFF_FFFF, "NOISE_SHIFT all ones");
    apb.write(NOISE_SHIFT_ADDR, 32'h0000_0009);
    apb.check(NOISE_SHIFT_ADDR, 32'h9, 32'hFFFF_FFFF, "NOISE_SHIFT pattern");
    apb.write(POWER_SHIFT_ADDR, 32'hFFFF_FFFF);
    apb.check(POWER_SHIFT_ADDR, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "POWER_SHIFT all ones");
    apb.write(POWER_SHIFT_ADDR, 32'h1357_9BDF);
    apb.check(POWER_SHIFT_ADDR, 32'h1357_9BDF, 32'hFFFF_FFFF, "POWER_SHIFT pattern");
    set_enable(1'b1);
    apb.check(CTRL_ADDR, 32'h1, 32'hFFFF_FFFF, "CTRL enabled");
    set_enable(1'b0);
    apb.check(CTRL_ADDR, 32'h0, 32'hFFFF_FFFF, "CTRL disabled");

    // profile entries at both ends of each table
    apb.write(SUBSEA_ADDR, 32'hA5A5_0001);
    apb.write(SUBSEA_ADDR + 16'h1FFC, 32'h5A5A_0002);
    apb.write(HIGHWAY_ADDR, 32'h0F0F_0003);
    apb.write(HIGHWAY_ADDR + 16'h1FFC, 32'hF0F0_0004);
    apb.check(SUBSEA_ADDR, 32'hA5A5_0001, 32'hFFFF_FFFF, "first subsea entry");
    apb.check(SUBSEA_ADDR + 16'h1FFC, 32'h5A5A_0002, 32'hFFFF_FFFF, "last subsea entry");
    apb.check(HIGHWAY_ADDR, 32'h0F0F_0003, 32'hFFFF_FFFF, "first highway entry");
    apb.check(HIGHWAY_ADDR + 16'h1FFC, 32'hF0F0_0004, 32'hFFFF_FFFF, "last highway entry");

    // unmapped and unaligned addresses end with PSLVERR and change nothing
    unmapped = '{16'h002C, 16'h0038, 16'h003C, 16'h0040, 16'h0100, 16'h1000, 16'h4000,
                 16'h7FFC, 16'hC000, 16'hFFFC};
    foreach (unmapped[i]) begin
      apb.read_refused(unmapped[i], "unmapped read");
      apb.write_refused(unmapped[i], 32'hFFFF_FFFF, "unmapped write");
    end
    unaligned = '{16'h0011, 16'h0012, 16'h0013, 16'h0016, 16'h8001, 16'hBFFE};
    foreach (unaligned[i]) begin
      apb.read_refused(unaligned[i], "unaligned read");
      apb.write_refused(unaligned[i], 32'h0000_00FF, "unaligned write");
    end
    apb.check(FIBER_KIND_ADDR, 32'h5A, 32'hFFFF_FFFF, "FIBER_KIND after unaligned writes");
    apb.check(POWER_SHIFT_ADDR, 32'h1357_9BDF, 32'hFFFF_FFFF, "POWER_SHIFT after unaligned writes");
    apb.check(SUBSEA_ADDR, 32'hA5A5_0001, 32'hFFFF_FFFF, "first subsea entry after unaligned writes");
    apb.check(HIGHWAY_ADDR + 16'h1FFC, 32'hF0F0_0004, 32'hFFFF_FFFF,
              "last highway entry after unaligned writes");

    // read-only registers ignore writes
    apb.write(ID_ADDR, 32'h0);
    apb.check(ID_ADDR, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    apb.write(TILES_IN_ADDR, 32'hFFFF);
    apb.check(TILES_IN_ADDR, 32'h0, 32'hFFFF, "TILES_IN after a write");
    apb.write(STATUS_ADDR, 32'hF);
    apb.check(STATUS_ADDR, 32'h0, 32'hF, "STATUS after a write");

    // error bits from the framing rules, each cleared by writing one
    apb.write(NOISE_SHIFT_ADDR, 32'h4);
    apb.write(POWER_SHIFT_ADDR, 32'h0);
    apb.write(FIBER_KIND_ADDR, 32'h0);
    set_enable(1'b1);
    for (int phase = 0; phase < int'(cfg[CFG_PHASES]); phase++) begin
      source.start(phase_beat(phase), phase_beat(phase + 1));
      wait_source(phase_beat(phase + 1), 8000, $sformatf("registers phase %0d", phase));
      wait_cycles(40);
      apb.check(ERR_ADDR, control_word(phase, 5), 32'h1F, $sformatf("ERR after phase %0d", phase));
      apb.write(ERR_ADDR, 32'h0);
      apb.check(ERR_ADDR, control_word(phase, 5), 32'h1F,
                $sformatf("ERR after writing zero, phase %0d", phase));
      apb.write(ERR_ADDR, control_word(phase, 5));
      apb.check(ERR_ADDR, 32'h0, 32'h1F, $sformatf("ERR after clearing, phase %0d", phase));
      apb.check(TILES_IN_ADDR, control_word(phase, 6), 32'hFFFF,
                $sformatf("TILES_IN after phase %0d", phase));
      apb.check(TILES_DROP_ADDR, control_word(phase, 7), 32'hFFFF,
                $sformatf("TILES_DROPPED after phase %0d", phase));
    end
    apb.write(NOISE_RESTART_ADDR, 32'hFF);
    wait_tiles(int'(cfg[CFG_TILES]), 60000, "registers");
    wait_status_idle(4000, "registers");
    apb.check(TILES_OUT_ADDR, cfg[CFG_TILES], 32'hFFFF, "TILES_OUT");
    expect_all_delivered("registers");

    // memory test, failing only on the macro fault of the run if it has one
    stuck_macro_fails(fails);
    set_enable(1'b0);
    apb.write(BIST_CTRL_ADDR, 32'h1);
    apb.check(STATUS_ADDR, 32'h1 << STATUS_RUNNING, 32'hE, "memory test started");
    wait_bist_done(20000, fails, "memory test");

    // the result holds past the partition timeout of 8,191 cycles
    wait_cycles(9000);
    apb.check(STATUS_ADDR, (fails == 0 ? 32'hC : 32'h4), 32'hE, "STATUS long after the memory test");
    apb.check(BIST_FAIL_ADDR, fails, 32'h03FF_FFFF, "BIST_FAIL long after the memory test");
    check_and_clear_errors(32'h0, "memory test");
  endtask
