=====================================================================
Hand-off shift constraints beside the clock gates, readback, 1.2 data
=====================================================================

1. Run
======

Both levels' hand-off was written and read back anew from release 1.2's
clean build, the release run's build of commit ec837e0, which was read and
not rebuilt. ``make -n`` on the two targets showed no recipe that writes
into the release build's level folders or sign-off runs. The working tree
was commit 1fde3db with the changes of section 3, uncommitted, and the
manifests record it as changed. The run used two threads. The commands are
written here from the root of a checkout whose ``build`` folder is the
release build, with its sign-off runs in ``build/signoff`` and the
readback's own build and views in ``build/readback``::

  make HANDOFF_SOURCE=build HANDOFF_DIR=build/readback/handoff \
       BUILD=build/readback THREADS=2 handoff handoff-negative
  make ... HANDOFF_SIGNOFF=build/signoff handoff-compare

The two targets took about 21 minutes. The sign-off figures are those of
release 1.2's own sign-off runs of both levels (verdict PASS, release run),
from each level's ``report.json`` and ``timing/MODE/CORNER/sta.tsv``. The
top's run is the release's own, where the 1.2 record had to use
``so_top_q6``.

2. Cause
========

The kit's clock gate Liberty gives GCLK three arcs from CLK: a falling arc
when ``ENA + !ENA*SE``, a falling arc when ``!ENA*!SE``, and one without a
condition that rises and falls. The session that writes the hand-off
constraints runs in OpenROAD with the kit's libraries. With ``scan_en`` held
at 1 at its port, the gate's SE is constant, the first condition holds, and
OpenROAD's timer disables the arc without a condition. A session set up as
the writing one, on release 1.2's partition at SS, reports the gate's arcs and
the arrival at sign-off's reference register as follows::

  CLK -> GCLK combinational
    Disabled by constant
    ^ -> ^ 25.57:27.70
    v -> v 26.63:28.38
  ...
  CLK -> GCLK combinational
    Condition: ENA+(!ENA*SE)
    v -> v 26.63:28.38

  report_arrival {u_fft.u_order.table0[28][2]$_DFFE_PP_/CLK}
  (clk v) r ---:--- f 5324.27:5379.71

Read back in OpenROAD with the kit's libraries, release 1.2's shift
constraints leave 9,037 of the partition's 12,482 register clock pins with the
falling edge alone, and the path to ``scan_out[0]``, sign-off's worst in
``shift``, is not timed at all ("No paths found"). The mean arrival, and with
it the port budgets' reference register, then comes from the ungated
registers. Sign-off times with copies of the sequential libraries whose
conditioned arcs carry no condition, and the router's timer, which the
readback runs, keeps the rising arc, so neither saw the fault.

3. Changes
==========

While the writing session reads the source constraints, a 1 that a port's
case would carry to an input of a clock gate is held instead at every other
load that it reaches through buffers and inverters, and the gates' inputs
stay free. A clock gate is a cell with a combinational arc from a clock pin,
so the regional gate clones of release 1.3 are found the same way. The other
cases stay where the constraints put them, so the ``func`` and ``capture``
files are byte for byte those of release 1.2. In ``shift`` the loads held are
given in the following table.

=========  ====================================  ==========================
Level      ``scan_en`` held at 1                 Left free
=========  ====================================  ==========================
fkns_part  12,476 flip-flop SE pins, 4 scan      SE of ``u_fft_gate`` and
           output gates                          ``u_gain_gate``
fkns       4,955 flip-flop SE pins, 20 scan      SE of 37 clock gates
           output gates, 4 partition
           ``scan_en`` pins
=========  ====================================  ==========================

Both sessions now fail where the constraints hold an input of a clock gate
other than its clock at 1, and the writing session also fails where a
register clock pin gets one clock edge only. The readback prints its worst
slacks to 0.001 ps and writes every endpoint's worst setup and hold slack
beside its log (``logs/readback_CORNER_MODE.tsv``).

The readback's acceptance of the spare flip-flops now names what it rejects.
Every flip-flop named ``spare_N_flopM`` must have its clock pin held by a
spare tie cell, and every register that the timer finds without a clock must
be one of them. The old check counted the unclocked pins against the
accepted spares and passed a spare whose clock was live.

``scripts/handoff_compare.py`` (``make handoff-compare``) compares each
level's readback with sign-off's figures and endpoints. It fails where a
worst slack reads 0.5 ps or more above sign-off's, and on a report, log or
row that is missing or cannot be read. Where a worst slack differs by more
than 5 ps it looks up each side's worst endpoint on the other side, and for
every mode and corner it names the most optimistic endpoint that both sides
time.

4. Results
==========

4.1 Reference registers
-----------------------

The shift constraints now name sign-off's reference register of each clock
at every corner of both levels, as given in the following table for ``clk``.
The top's ``pclk`` register was sign-off's before and stays so.

=====  ======  =================================================  ==================================================
Level  Corner  Release 1.2 hand-off                               New hand-off and sign-off
=====  ======  =================================================  ==================================================
part   SS      ``u_sequencer.u_drain.even_lane0[30]``             ``u_fft.u_order.table0[28][2]``
part   TT      ``u_sequencer.u_drain.even_lane1[13]``             ``u_profile.prof_out_data[57]``
part   FF      ``u_sequencer.u_feed.hold_pair[68]``               ``u_gain.g_lane[0].u_lane.u_divider.remainder[4][4]``
top    SS      ``u_ingress.beat_data[21]``                        ``u_ingress.weight_high[0][15]``
top    TT      ``g_run[0].u_load...data_stage[0][28]``            ``u_egress.g_entry[1].entry[37]``
top    FF      ``g_run[0].u_unload...data_stage[0][31]``          ``g_run[0].u_unload...data_stage[0][60]``
=====  ======  =================================================  ==================================================

4.2 Worst slacks
----------------

The worst slacks in ps of sign-off (SO) and of the readback (RB) of the
partition are given in the following table, with the difference RB less SO.
Sign-off's are the figures ``setup_slack_MODE_CORNER_ns`` and
``hold_slack_MODE_CORNER_ns``.

=======  ======  ========  ========  =========  =======  =======  ======
Mode     Corner  Setup SO  Setup RB  Diff       Hold SO  Hold RB  Diff
=======  ======  ========  ========  =========  =======  =======  ======
func     SS        33.478     6.548    -26.930   10.298   10.300  +0.002
func     TT       170.037   144.608    -25.429   16.840   16.773  -0.067
func     FF       226.935   205.954    -20.981   12.209   12.213  +0.004
shift    SS      4645.450  3335.882  -1309.568   10.298   10.300  +0.002
shift    TT      4755.059  3875.748   -879.311   16.840   16.773  -0.067
shift    FF      4818.689  4170.001   -648.688   12.209   12.213  +0.004
capture  SS        33.478     6.548    -26.930   10.298   10.300  +0.002
capture  TT       170.037   144.608    -25.429   16.840   16.773  -0.067
capture  FF       226.935   205.954    -20.981   12.209   12.213  +0.004
=======  ======  ========  ========  =========  =======  =======  ======

The same figures of the top are given in the following table.

=======  ======  ========  ========  ======  =======  =======  ======
Mode     Corner  Setup SO  Setup RB  Diff    Hold SO  Hold RB  Diff
=======  ======  ========  ========  ======  =======  =======  ======
func     SS         8.339     8.301  -0.038   36.215   36.227  +0.012
func     TT       159.634   159.787  +0.153   23.212   23.229  +0.017
func     FF       238.613   238.547  -0.066   13.537   13.539  +0.002
shift    SS       432.578   432.472  -0.106   36.215   36.227  +0.012
shift    TT       597.011   596.948  -0.063   23.212   23.229  +0.017
shift    FF       686.541   686.514  -0.027   13.537   13.539  +0.002
capture  SS         8.339     8.301  -0.038   36.215   36.227  +0.012
capture  TT       159.634   159.787  +0.153   23.212   23.229  +0.017
capture  FF       238.613   238.547  -0.066   13.537   13.539  +0.002
=======  ======  ========  ========  ======  =======  =======  ======

No worst slack reads 0.5 ps or more above sign-off's. Eleven read above it
by 0.002 to 0.153 ps (section 6).

4.3 Shift mode before and after
-------------------------------

The readback of release 1.2's shift constraints and of the new ones is given
in the following table, in ps. The release 1.2 constraints were read back in
the new readback session with its clock gate check left out, which they fail
(section 5). The last two columns give the most optimistic endpoint that both
sides time, setup and hold, over every endpoint of the mode and corner.

=====  ======  ======================  =================  ==================  ==================
Level  Corner  Setup RB, 1.2 / new     Hold RB, 1.2 /     Endpoint setup,     Endpoint hold,
                                       new                1.2 / new           1.2 / new
=====  ======  ======================  =================  ==================  ==================
part   SS      4604.266 / 3335.882     12.509 / 10.300    +4.137 / +0.348     +2.466 / +0.258
part   TT      4729.493 / 3875.748     16.694 / 16.773    +0.247 / +0.247     +0.257 / +0.257
part   FF      4798.820 / 4170.001     12.213 / 12.213    +0.242 / +0.242     +1.090 / +0.244
top    SS      432.472 / 432.472       36.227 / 36.227    +3.255 / +0.256     +3.140 / +0.777
top    TT      596.948 / 596.948       23.229 / 23.229    +4.072 / +0.594     +0.700 / +0.700
top    FF      686.514 / 686.514       13.539 / 13.539    +0.639 / +0.639     +0.657 / +0.657
=====  ======  ======================  =================  ==================  ==================

The partition's hold at SS came 2.211 ps above sign-off's and now 0.002 ps.
The scan input path of the 1.2 record, ``scan_in[0]`` to ``im_low[9]`` (SI)
of ``u_fft.u_lane1.g_stage[1]``, reads 4710.122 ps against sign-off's
4710.055 ps, where it read 3.8 ps above it. At the top the worst slacks did
not move, but endpoints under them read up to 4.072 ps above sign-off's
(``u_ingress.skid_entry[0][21]`` at TT) and now at most 0.777 ps, the same as
in ``func``.

The shift file as written, read in OpenROAD with the kit's libraries, gives
both edges at all 12,482 register clock pins of the partition at SS, 4645.45
ps on the path to ``scan_out[0]`` and 10.30 ps of hold, sign-off's figures.

5. Differences over 5 ps
========================

Every difference over 5 ps lies in the partition's setup. Each is traced on
an endpoint that both sides time. The ``func`` and ``capture`` files are those
of release 1.2, and their readings equal the 1.2 record's (section 7.3).

Setup in ``func`` and ``capture`` at SS (26.93 ps pessimistic). The
readback's worst endpoint is ``im_low[23]`` of
``u_fft.u_lane0.g_stage[3].g_twiddle.u_multiply`` at 6.548 ps, which sign-off
reads at 37.914 ps, and sign-off's worst, ``re_low[17]`` of the same
multiplier at 33.478 ps, reads 16.643 ps. The router's timer counts the
inputs of a gate that one signal reaches as switching together, which the
1.2 record measured at 31.29 ps on ``im_low[23]``.

Setup in ``func`` and ``capture`` at TT and FF (25.43 and 20.98 ps
pessimistic). Both sides' worst is the same path, ``ul_data[49]`` at TT and
``ul_data[32]`` at FF, from its port register. The output budget counts from
the reference register, whose arrival the router's timer takes early with a
reconvergence credit where sign-off takes the late one. The sums are those of
the next table at TT and FF.

Setup in ``shift`` (1309.57, 879.31 and 648.69 ps pessimistic at SS, TT and
FF). The readback's worst endpoint is the SE pin of ``u_fft_gate.u_cell``,
which sign-off does not time, since it holds ``scan_en`` at the port. At SS
``scan_en`` arrives 5000 ps after the reference register's late arrival of
372.79 ps and takes 1320.77 ps through its driving cell and 17 buffers and
inverters of its tree to reach the gate at 6693.56 ps, against 10029.44 ps
required. Sign-off's worst
endpoint, ``scan_out[0]`` from
``u_fft.u_lane0.g_stage[3].g_twiddle.u_multiply.im_high[23]``, reads as given
in the following table. The late arrival at sign-off's reference register,
the early arrival and the credit at the same register, all in the readback's
session, and the two slacks are in ps.

======  =======  =======  ======  ======  ========  ========  ==========
Corner  Late     Early    Credit  Sum     SO        RB        Difference
======  =======  =======  ======  ======  ========  ========  ==========
SS      372.795  315.536  30.225  27.034  4645.450  4618.690     -26.760
TT      262.099  227.116   9.485  25.498  4755.059  4729.571     -25.488
FF      203.293  175.154   7.224  20.915  4818.689  4797.842     -20.847
======  =======  =======  ======  ======  ========  ========  ==========

At SS sign-off's report gives the data 0.43 ps later (699.5 against
699.071 ps) and the reference 0.1 ps later (372.9 ps), which account for the
0.27 ps between the sum and the difference within the 0.1 ps steps of that
report. At TT and FF the rest is under 0.07 ps.
The credit at SS is larger than in ``func`` because the launching register
and ``table0[28][2]`` share ``u_fft_gate`` and the first tree buffer behind
it.

At the top the 37 gates' SE pins are timed the same way, at 2416.36 ps of
setup and 166.68 ps of hold at worst, and the worst paths are sign-off's.

6. Checks
=========

Every readback session of both levels passed, and ``make handoff-negative``
failed on each of its 25 spoiled copies for its reason. The three new cases
read::

  sdc-gate-case: HANDOFF READBACK FAILED: fkns_part_shift_TT.sdc: clock gate inputs held at 1, which
    takes the rising clock edge off the gated registers in OpenROAD's timer (2): u_fft_gate.u_cell/SE
    u_gain_gate.u_cell/SE
  spare-live: HANDOFF READBACK FAILED: fkns_part_func_TT.sdc: flip-flops named as spares whose clock
    pin no spare tie cell holds (1): spare_999_flop0
  spare-tied: HANDOFF READBACK FAILED: fkns_part_func_TT.sdc: registers without a clock that are no
    spare flip-flop with a tied clock (1): held_00_flop0/CLK

In ``spare-live`` the clocked port register ``ld_free`` is renamed to a spare's
name in the netlist and the SPEF, and in ``spare-tied`` the spare
``spare_00_flop0`` is renamed to another name in both, so that the other
views still fit. The new readback session also fails on release 1.2's own
shift constraints of both levels, for example::

  HANDOFF READBACK FAILED: fkns_shift_SS.sdc: clock gate inputs held at 1, which takes the rising
    clock edge off the gated registers in OpenROAD's timer (37): ...

The comparison script passed both levels of the new hand-off. It failed on
release 1.2's shift readback of the partition, and on five spoiled inputs::

  optimistic  shift SS hold by 2.211 ps, FAIL
  HANDOFF AGAINST SIGNOFF FAIL: fkns_part, 1 worst slacks more optimistic than sign-off's by 0.5 ps or more
  HANDOFF AGAINST SIGNOFF FAIL: fkns_part, .../no-signoff/fkns_part/report.json is missing
  HANDOFF AGAINST SIGNOFF FAIL: fkns_part, .../timing/shift/FF/sta.tsv:4913: cannot be parsed: slack max output setup 1 fast ...
  HANDOFF AGAINST SIGNOFF FAIL: fkns_part, .../timing/shift/FF/sta.tsv:5: cannot be parsed: latency clk 0.3
  HANDOFF AGAINST SIGNOFF FAIL: fkns_part, .../timing/shift/SS/sta.tsv has no end row, so it was cut short
  HANDOFF AGAINST SIGNOFF FAIL: fkns_part, .../logs/readback_FF_shift.log has no worst slack line

7. Open items
=============

* Eleven worst slacks read above sign-off's by less than 0.5 ps: the
  partition's hold at SS by 0.002 ps and at FF by 0.004 ps, the top's hold
  by 0.012, 0.017 and 0.002 ps at SS, TT and FF, in every mode, and the top's
  setup at TT by 0.153 ps in ``func`` and ``capture``. They lie on the same
  paths on both sides and are the two timers' difference (1.2 record, section
  7.3). The comparison passes them at its 0.5 ps resolution, so the readback
  is not strictly never optimistic.
* Over single endpoints the readback reads up to 0.349 ps above sign-off in
  the partition and 0.777 ps at the top (hold at the SRAM pin
  ``u_profile.u_subsea.u_macro/wd_in[119]`` at SS). The comparison lists
  these and does not fail on them.
* In ``shift`` the readback now times the clock gates' SE pins from
  ``scan_en``, which sign-off does not, so the partition's worst shift setup
  is that check and no longer follows sign-off's. The per-endpoint figures do.
* The router's timer keeps the gate's rising arc under a constant SE, so the
  readback finds the fault by its clock gate check and not by timing. No
  timer other than OpenROAD's and the router's was tried on the files.
* The new spoiled cases are of the partition alone. They rename
  ``ld_free$_DFF_P_`` and ``spare_00_flop0``, which must exist in release
  1.3's netlist.
* ``make handoff-compare`` is not among the own checks of ``make signoff``.
  The integration notes' hand-off checks (section 8.2) still count 22 spoiled
  copies, and section 8.3 still gives the release 1.2 shift figures.

Release 1.3 layouts
===================

The hand-off of the release 1.3 working layouts (partition of commit
4713528, top of commit 0f9d6c8) was written and read back with the same
sessions (``make handoff``), and set beside the two levels' sign-off runs of
the same layouts (``make handoff-compare``). Every shift constraint names
sign-off's reference register at every corner. The worst slacks are given in
the following table, in ps (readback less sign-off; a positive difference is
optimistic).

========================  ==========  ========  ========  ==========
Level, check              Corner      Sign-off  Readback  Difference
========================  ==========  ========  ========  ==========
fkns_part, setup          SS          32.906    25.058    -7.848
fkns_part, hold           SS          27.457    27.525    +0.068
fkns_part, setup          FF          236.877   215.136   -21.741
fkns_part, hold           FF          13.532    13.537    +0.005
fkns_part, shift setup    SS          4569.807  3223.606  -1346.201
fkns, setup               SS          37.819    37.321    -0.498
fkns, hold                SS          37.968    37.973    +0.005
fkns, setup               FF          261.030   260.701   -0.329
fkns, hold                FF          8.404     8.978     +0.574
========================  ==========  ========  ========  ==========

The modes read the same apart from the partition's shift setup, whose worst
in the readback is the check from ``scan_en`` to the clock gates' SE pins
that sign-off does not make (section 4). The partition's setup differences
over 5 ps are those explained in section 4 on the release 1.2 layouts, on
the same paths: the router's timer counts the gate inputs switching
together at SS, and takes the reference register's early arrival at TT and
FF.

The top's hold at FF reads 0.574 ps optimistic in every mode, over the
comparison's 0.5 ps, and ``make handoff-compare`` fails on it. The most
optimistic endpoints are the input pins of the west column's profile SRAMs
(``u_profile.u_subsea.u_macro/ce_in`` by 0.613 ps at FF,
``wd_in[129]`` by 0.688 ps at SS), where the two timers differ by under
1 ps; the cause was not traced. The readback is therefore not yet never
optimistic at the top, and this is listed as open.
