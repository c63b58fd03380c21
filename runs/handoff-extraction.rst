==========================================
Hand-off readback against sign-off timing
==========================================

1. Run
======

The readback of the release 1.0 hand-off (commit 7814cb9) saw the worst setup
at SS in ``func`` mode 13.0 ps tighter in the partition and 0.9 ps tighter at
the top than the release sign-off runs, which reported 37.2 ps and 6.7 ps::

  readback: fkns_part func at SS, worst setup slack 24.2 ps, hold 35.2 ps
  readback: fkns func at SS, worst setup slack 5.8 ps, hold 38.0 ps

The partition was timed again from the release files, one session for each
extraction and timer. Each session read the hand-off netlist, the kit's SS
Liberty of the three threshold flavours and the SRAM Liberty as the flow's
setup reads them, one SPEF and the hand-off ``func`` constraints, and then the
SPEF once more, as sign-off does. The SPEF was either the hand-off's, which is
the router's extraction of the final database (H), or sign-off's own
extraction of the same layout (S). The timer was either the router's, which
the readback runs, or OpenROAD's, which sign-off runs. As checks of the
method, the router's timer with the hand-off SPEF gave the readback's
24.15 ps, and OpenROAD's timer on sign-off's database, libraries, constraints
and extraction gave sign-off's 37.25 ps, as it did on the hand-off netlist. The source constraints in place of
the hand-off's gave the same slacks to 0.01 ps, because the worst paths run
from register to register. The top was timed the same way with its hand-off
netlist and the partition's hand-off views. The sessions were run by hand in
a scratch folder, and their scripts are not kept.

2. Results
==========

The worst setup slack of the partition at SS in each session is given in the
following table.

==========================================  ===========  ===========
Timer                                       H            S
==========================================  ===========  ===========
router's, as the readback runs it           24.15 ps     31.92 ps
router's, joint switching not counted       30.87 ps     37.19 ps
OpenROAD's, as sign-off runs it             30.91 ps     37.25 ps
==========================================  ===========  ===========

Two paths were timed in every session. Path A is sign-off's worst, from
``u_gain.g_lane[1].u_lane.u_divider.noise_low[0]`` to ``remainder[2][1]`` of
the same divider. Path B is the readback's worst, from
``u_fft.g_table[1].copy[0][4]`` to
``u_fft.u_lane0.g_stage[3].g_twiddle.u_multiply.re_low[17]``. Their slacks
in ps are given in the following table.

==========================================  ======  ======  ======  ======
Timer                                       A, H    A, S    B, H    B, S
==========================================  ======  ======  ======  ======
router's, as the readback runs it           30.77   37.08   24.15   31.92
router's, joint switching not counted       30.87   37.19   41.48   49.23
OpenROAD's, as sign-off runs it             30.91   37.25   41.54   49.28
==========================================  ======  ======  ======  ======

Each stage of path B in the router's timer, as the readback runs it, is given
in the following table. Load is the total capacitance of the driven net with
its pins in fF, cell is the driver's delay and wire the delay to the next
stage's input in ps, each with the hand-off SPEF (H) and sign-off's (S). All
delays carry the 5% late derate. The instances are those of the multiplier
``u_fft.u_lane0.g_stage[3].g_twiddle.u_multiply``, apart from the launching
register and ``remap6075``.

=================  ==========  ======  ======  ======  ======  ======  ======
Driver pin         Cell        Load H  Load S  Cell H  Cell S  Wire H  Wire S
=================  ==========  ======  ======  ======  ======  ======  ======
``copy[0][4]/QN``  SDFHx1_L      3.43    3.29   85.09   84.07    0.26    0.26
``_3132_/Y``       INVx2_SL      7.47    7.22   25.43   24.68    0.36    0.36
``_3264_/Y``       OA33x2_SL    21.43   20.91   93.74   92.50    2.56    2.56
``_4550_/Y``       OA222x2_L     2.43    2.37   65.72   65.22    0.26    0.27
``_4551_/CON``     FAx1_L        1.48    1.47   38.82   38.69    0.06    0.06
``_5051_/SN``      FAx1_L        2.06    2.03   89.20   88.39    0.15    0.15
``_5092_/SN``      FAx1_L        1.49    1.48   82.34   81.76    0.09    0.09
``_5094_/CON``     FAx1_L        3.32    3.28   65.09   64.53    0.00    0.00
``_5094_/SN``      FAx1_L        0.67    0.65   23.52   23.29    0.05    0.05
``_5095_/Y``       INVx1_SL      2.63    2.61   25.50   25.32    0.12    0.12
``_5097_/Y``       NOR2x1_L      1.20    1.19   18.56   18.41    0.07    0.07
``_5100_/Y``       AO21x1_SL     2.42    2.39   32.14   31.93    0.35    0.35
``_5105_/Y``       MAJx2_L       2.44    2.39   38.67   38.46    0.30    0.30
``remap6075/Y``    OR3x1_SL      1.85    1.75   33.79   33.30    0.19    0.19
``_5143_/Y``       AOI21x1_SL    2.98    2.88   22.23   21.68    0.31    0.32
``_5146_/Y``       NAND2x1_L     2.87    2.82   21.74   21.37    0.27    0.28
``_5269_/Y``       AO32x1_R      1.40    1.40   55.71   55.56    0.05    0.05
``_5270_/Y``       XOR2x1_R      0.55    0.54   41.21   41.16    0.03    0.03
=================  ==========  ======  ======  ======  ======  ======  ======

Each stage of path A in the same sessions is given in the following table.
The instances are those of ``u_gain.g_lane[1].u_lane.u_divider``.

===================  =========  ======  ======  ======  ======  ======  ======
Driver pin           Cell       Load H  Load S  Cell H  Cell S  Wire H  Wire S
===================  =========  ======  ======  ======  ======  ======  ======
``noise_low[0]/QN``  SDFHx1_L     4.53    4.30   89.88   88.19    0.48    0.47
``_2688_/Y``         AND2x2_L     2.04    2.02   36.41   35.98    0.16    0.16
``_2689_/CON``       FAx1_L       1.82    1.81   28.56   28.47    0.08    0.08
``_2691_/CON``       FAx1_L       1.97    1.95   48.21   47.92    0.15    0.15
``_2974_/CON``       FAx1_L       1.56    1.55   35.07   34.93    0.11    0.11
``_3024_/CON``       FAx1_L       1.52    1.52   45.44   45.23    0.08    0.08
``_3025_/CON``       FAx1_L       1.65    1.63   39.76   39.51    0.14    0.14
``_3026_/CON``       FAx1_L       1.57    1.55   46.11   45.70    0.11    0.11
``_3028_/CON``       FAx1_L       2.06    2.05   43.93   43.57    0.10    0.11
``_3029_/Y``         MAJx2_L      0.64    0.62   42.22   42.02    0.05    0.05
``_3030_/Y``         MAJx2_L      0.68    0.66   30.75   30.67    0.06    0.06
``_3031_/Y``         MAJx2_L      2.09    2.07   34.96   34.86    0.12    0.12
``_3032_/Y``         MAJx2_L      1.17    1.15   33.53   33.44    0.11    0.11
``_3033_/Y``         OAI22x1_L    0.64    0.62   14.58   14.46    0.05    0.05
``_3034_/Y``         MAJx2_L      1.71    1.68   34.75   34.53    0.17    0.17
``_3042_/CON``       FAx1_L       1.43    1.41   25.80   25.64    0.07    0.07
``_3178_/Y``         AO21x1_SL    1.53    1.51   32.13   31.97    0.10    0.11
``_3180_/Y``         AO22x2_SL    9.68    9.44   44.14   43.66    1.66    1.67
``_3185_/Y``         OR2x2_L      6.11    6.00   49.22   48.79    0.62    0.63
``_3208_/Y``         OA332x1_L    0.68    0.66   51.48   51.24    0.05    0.05
``_3209_/Y``         INVx1_SL     0.59    0.59    9.77    9.71    0.05    0.05
``_3210_/Y``         AO21x1_L     0.67    0.65   18.37   18.23    0.05    0.06
===================  =========  ======  ======  ======  ======  ======  ======

The clock and check figures of both paths in ps are given in the following
table.

==============================  ======  ======  ======  ======
Figure                          A, H    A, S    B, H    B, S
==============================  ======  ======  ======  ======
launch clock at the register    355.76  354.75  352.30  350.95
data path, cells                835.05  828.72  858.49  850.33
data path, wires                  4.56    4.60    5.48    5.50
capture clock at the register   296.32  295.43  298.00  296.91
reconvergence credit             39.69   39.59   45.63   45.42
library setup time               22.87   22.88   16.21   16.63
slack                            30.77   37.08   24.15   31.92
==============================  ======  ======  ======  ======

3. Cause
========

The partition's 13.0 ps are two parts of about the same size, 6.3 ps from the
extraction and 6.7 ps from the way the router's timer counts gates whose
inputs switch together. The derates, the uncertainty and the reconvergence
credit are the same on both sides, and in the partition the constraints play
no part.

Extraction. On the same layout and with the same rules file, the router's
extractor finds 9.2% more capacitance than sign-off's, most of it on short
nets, and 1.9% less resistance, as given in the following table. The corner
is not the cause, because the rules file has a single model and both
extractions use it. Via resistance is not the cause either. The router's
database carries the kit's cut resistances of 17.2 ohm (V1 to V3), 11.8 ohm
(V4, V5) and 8.2 ohm (V6, V7), which sign-off also sets before its extraction,
and an extraction of the release database in the router gave the hand-off
SPEF again byte for byte. Both timers count every coupling capacitance as
grounded at its full value, so only the total matters. The OA33x2 net on path
B (``_0253_``) holds 6.09 fF of wire in the hand-off SPEF, 0.98 fF of it
coupled, and 5.57 fF in sign-off's, 2.66 fF of it coupled.

==================================  ===============  ===============
Figure of the partition             H                S
==================================  ===============  ===============
nets                                71,017           71,016
capacitance                         78.29 pF         71.72 pF
of which coupling                   20.57 pF         35.56 pF
nets under 1 fF (58,368)            16.40 pF         14.01 pF
nets of 10 fF and more (1,368)      23.31 pF         22.42 pF
clock nets (766)                    2.94 pF          2.55 pF
resistance, sum of resistors        21.21 Mohm       21.61 Mohm
==================================  ===============  ===============

The median net of under 1 fF has 17% more capacitance in the hand-off SPEF,
the median net of 10 fF and more 5% more. The extra load slows the cells on
both paths by up to 1.7 ps each, while the data paths' wire delays stay within
0.1 ps. Path A loses 6.3 ps in its cells, and its launch and capture clocks
cancel within 0.1 ps. Path B loses 8.2 ps in its cells, of which the setup
time and the clocks give back 0.4 ps, and 7.8 ps in all.

Joint switching. The router's timer by default times the inputs of a gate
that one signal reaches as switching together, and adds delay for it.
OpenROAD's timer times each arc alone. On path B the launching register
reaches two inputs of ``_3264_`` (A1 through the inverter ``_3132_``, B2
directly) and three of ``_4550_`` (A1, B2 and C2). The router's timer adds
7.98 ps and 7.70 ps to their delays before the derate, 8.4 ps and 8.3 ps after
it. The same stage with the hand-off SPEF reads as follows in the router's
timer and in OpenROAD's::

     29   21.4312   98.5604   93.7413  557.1697 v u_fft.u_lane0.g_stage[3].g_twiddle.u_multiply._3264_/Y (OA33x2_ASAP7_75t_SL)
     29   21.4312   96.6271   85.3562  548.8919 v u_fft.u_lane0.g_stage[3].g_twiddle.u_multiply._3264_/Y (OA33x2_ASAP7_75t_SL)

Path B therefore has 17.3 ps less slack in the readback's timer than in
sign-off's, and it becomes the readback's worst path. Path A has no such gate and
changes by 0.1 ps. With joint switching not counted, the router's timer agrees
with OpenROAD's within 0.1 ps on both extractions (Tools, section 6).

Top. The worst path of the top is the same on both sides, from ``in_tile[7]``
to ``u_ingress.skid_entry[0][10]``. Its input budget of 380 ps counts from the
clock arrival at a reference register that lies nearest the mean arrival. The
hand-off constraints were written under the router's extraction and name
``u_ingress.beat_data[27]``, and sign-off names
``u_ingress.weight_mid[1][0]``. The worst setup of the top in the router's
timer, for each extraction and reference register, is given in the following
table.

====  ============================  ===============================
SPEF  ``beat_data[27]`` (hand-off)  ``weight_mid[1][0]`` (sign-off)
====  ============================  ===============================
H     5.76 ps                       8.40 ps
S     5.46 ps                       6.52 ps
====  ============================  ===============================

The late clock arrival at ``beat_data[27]`` is 821.66 ps against 819.02 ps at
``weight_mid[1][0]`` with the hand-off SPEF, and 843.78 ps against 842.72 ps
with sign-off's, so the hand-off's reference costs the path 2.6 ps. With the
same reference, the router's extraction gives the path 1.9 ps more than
sign-off's. Joint switching does not change the top's worst path, and
OpenROAD's timer with the hand-off files gives the top 5.92 ps.

4. Result and open items
========================

Nothing in the flow was changed. The readback's slacks show that the views can
be read and timed, and they are not sign-off figures. The integration notes
(section 8.3) say which parasitics the chip should time with. The following
items are open:

* Which of the two extractions is closer to the layout was not checked against
  a third one.
* The hand-off does not contain sign-off's extraction.
* Hold at FF (readback 12.3 ps, sign-off 12.0 ps), the other corners and the
  shift and capture modes were not compared.
* At the top, 0.2 ps remain between sign-off's 6.70 ps and the router's
  timer with sign-off's extraction and reference register (6.52 ps). They are
  of the size of the two timers' difference with the hand-off files (5.92
  against 5.76 ps) and were not examined further.
