// ============================================================================
// scan_flush.sv    Shift driver and checker of the scan chains
// ============================================================================

`timescale 1ns/1ps

module scan_flush #(
  parameter int CHAINS = 4
) (
  output logic              clk,
  output logic              pclk,
  output logic              scan_en,
  output logic              test_mode,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int CLOCK_CORE   = 0;
  localparam int CLOCK_APB    = 1;

  // The constraints give the path from scan_en to scan_out two shift cycles,
  // so no strobe of scan_out comes within one shift cycle of scan_en's rise.
  localparam realtime SHIFT_PERIOD = 10ns;

  // Two chain lengths and this margin are shifted, and a delay is accepted
  // only over at least this many compared bits.
  localparam int MARGIN       = 64;
  localparam int MIN_COMPARED = 64;

  int   expected_flops  [CHAINS];
  int   expected_parity [CHAINS];
  int   chain_clock     [CHAINS];
  bit   listed          [CHAINS];
  bit      sent            [CHAINS][];
  logic    seen            [CHAINS][];
  int      cycles;
  realtime scan_en_rise;
  int      early_strobes;

  // ==========================================================================
  // Chains traced from the netlist
  // ==========================================================================

  task automatic read_chains();
    string path;
    string clock_name;
    int    handle;
    int    index;
    int    flops;
    int    parity;
    int    longest = 0;

    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "scan flush: no +chains=FILE");
    handle = $fopen(path, "r");
    if (handle == 0)
      $fatal(1, "scan flush: cannot open %s", path);
    while ($fscanf(handle, "%d %s %d %d", index, clock_name, flops, parity) == 4) begin
      if (index < 0 || index >= CHAINS || listed[index])
        $fatal(1, "scan flush: chain %0d is out of range or listed twice", index);
      if (clock_name == "clk")
        chain_clock[index] = CLOCK_CORE;
      else if (clock_name == "pclk")
        chain_clock[index] = CLOCK_APB;
      else
        $fatal(1, "scan flush: chain %0d on unknown clock %s", index, clock_name);
      listed[index]          = 1'b1;
      expected_flops[index]  = flops;
      expected_parity[index] = parity;
      if (flops > longest)
        longest = flops;
    end
    $fclose(handle);
    foreach (listed[chain])
      if (!listed[chain])
        $fatal(1, "scan flush: chain %0d missing from %s", chain, path);
    cycles = 2 * longest + MARGIN;
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Each chain is sampled and given its next bit while its clock is low, so
  // bit t out is the value before rising edge t.
  function automatic void shift_step(int clock, int cycle);
    bit value;
    if (scan_en !== 1'b1 || $realtime - scan_en_rise < SHIFT_PERIOD) begin
      early_strobes++;
      $error("scan flush: scan_out strobed %0t after scan_en rose", $realtime - scan_en_rise);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_clock[chain] == clock) begin
        seen[chain][cycle] = scan_out[chain];
        value              = 1'($urandom);
        sent[chain][cycle] = value;
        scan_in[chain]     = value;
      end
    end
  endfunction

  // ==========================================================================
  // Delay measured at each output
  // ==========================================================================

  // The smallest delay and inversion at which every output bit from then on
  // repeats the input, or -1 if none does.
  function automatic void measure(int chain, output int delay, output int parity);
    bit agrees;
    delay  = -1;
    parity = -1;
    for (int candidate = 0; candidate + MIN_COMPARED <= cycles; candidate++) begin
      for (int inversion = 0; inversion < 2; inversion++) begin
        agrees = 1'b1;
        for (int cycle = candidate; cycle < cycles && agrees; cycle++)
          if (seen[chain][cycle] !== (sent[chain][cycle - candidate] ^ 1'(inversion)))
            agrees = 1'b0;
        if (agrees) begin
          delay  = candidate;
          parity = inversion;
          return;
        end
      end
    end
  endfunction

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int    delay;
    int    parity;
    int    passed;
    bit    good;
    string clock_name;
    string measured;

    clk           = 1'b0;
    pclk          = 1'b0;
    scan_en       = 1'b0;
    test_mode     = 1'b1;
    scan_in       = '0;
    passed        = 0;
    early_strobes = 0;
    read_chains();
    foreach (sent[chain]) begin
      sent[chain] = new[cycles];
      seen[chain] = new[cycles];
    end

    // scan_en rises one shift cycle before the first strobe. +early_strobe
    // strobes as it rises, which the flush must refuse.
    #SHIFT_PERIOD;
    scan_en      = 1'b1;
    scan_en_rise = $realtime;
    if (!$test$plusargs("early_strobe"))
      #SHIFT_PERIOD;

    // Both clocks shift at 100 MHz, pclk a quarter period behind clk.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      shift_step(CLOCK_CORE, cycle);
      #2.5ns;
      pclk = 1'b0;
      shift_step(CLOCK_APB, cycle);
      #2.5ns;
      clk = 1'b1;
      #2.5ns;
      pclk = 1'b1;
      #2.5ns;
      clk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      measure(chain, delay, parity);
      good       = delay == expected_flops[chain] && parity == expected_parity[chain];
      clock_name = chain_clock[chain] == CLOCK_APB ? "pclk" : "clk";
      measured   = delay < 0 ? "none" : $sformatf("%0d/%0d", delay, parity);
      $display("scan chain %0d %s expected %0d/%0d measured %s %s", chain, clock_name,
               expected_flops[chain], expected_parity[chain], measured, good ? "PASS" : "FAIL");
      if (good)
        passed++;
    end
    if (early_strobes > 0)
      $display("scan flush: %0d strobes came within one shift cycle of scan_en's rise", early_strobes);
    good = passed == CHAINS && early_strobes == 0;
    $display("scan flush %s: %0d of %0d chains pass", good ? "PASS" : "FAIL", passed, CHAINS);
    if (passed != CHAINS)
      $error("scan flush: %0d chains failed", CHAINS - passed);
    $finish;
  end

endmodule
