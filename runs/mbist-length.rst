==================
Memory test length
==================

1. Cause
========

The specification and the integration notes gave the memory test as about
2,571 cycles from the start to ``STATUS`` bit 2, from the memory-test unit
test, whose partitions are stand-ins. The March sequence and every pipeline
stage on the way are fixed, so the count on the real design is exact.

2. Run
======

The testbench's mbist run was built from a scratch copy of the bench at
release 1.5's RTL with the profile reset's mend, with the following block
added to ``fkns_tb``. The project's bench does not look inside the design,
so the probe stays out of it::

    longint probe_cycle = 0;
    logic   probe_done_last = 0;
    always @(posedge clk) begin
      probe_cycle <= probe_cycle + 1;
      probe_done_last <= dut.u_mbist.test_done;
      if (dut.u_regs.write_bist)
        $display("PROBE %0d write_bist refused=%0d", probe_cycle, dut.u_regs.bist_refused);
      if (dut.u_mbist.start && !dut.u_mbist.test_active)
        $display("PROBE %0d mbist start accepted", probe_cycle);
      if (dut.u_mbist.test_done && !probe_done_last)
        $display("PROBE %0d test_done rises", probe_cycle);
    end

``write_bist`` is the register unit's decode of a write of 1 to
``BIST_CTRL`` in the cycle in which the access reaches it, and
``test_done`` is ``STATUS`` bit 2. The run was made at both tile edges,
with the cases of ``tests/cases`` at 32 and those that ``tb/run_edge64.sh``
generates at 64. The accepted starts gave the following lines::

    edge 32:  PROBE 2826 write_bist refused=0     PROBE 5401 test_done rises
              PROBE 8002 write_bist refused=0     PROBE 10577 test_done rises
    edge 64:  PROBE 8469 write_bist refused=0     PROBE 11044 test_done rises
              PROBE 13645 write_bist refused=0    PROBE 16220 test_done rises

The accepted start at 6004 (32) and 11647 (64) gives no rise of
``test_done`` before the next start, so that test did not run to its end in
the run, and it is left out.

3. Result
=========

Every complete test takes 2,575 cycles, at both tile edges, from the cycle in
which the start's write reaches the register unit to the first cycle in
which ``STATUS`` bit 2 reads 1. The specification, section 11.2, gives this
figure, and the integration notes refer to it. The count is not checked by a
test of its own.
