.. ----------------------------------------------------------------------
.. extract-1.rst
.. Flow extraction correlated with sign-off's
.. ----------------------------------------------------------------------

================================================
extract-1: flow extraction against sign-off's
================================================

The flow read the final top at -14.3 ps of setup (TNS -5,345 ps) and
the final slice at -6.5 ps, where sign-off read +7.8 ps and +8.2 ps on
the same layouts (runs top-6 and signoff-5). This run compares the two
extractions of the final slice, queue and top net by net, and times
each level with each SPEF in both timers. No layout was rebuilt.

1 Method
========

Sign-off extracts every level afresh in OpenROAD with the kit's rules
file, after setting the cut layers to 17.2 ohm (V1 to V3), 11.8 ohm
(V4, V5), 8.2 ohm (V6, V7) and 6.3 ohm (V8, V9). Its SS, TT and FF
files are the same file, and a rerun of its slice script gave that file
again byte for byte apart from its date, so no corner is scaled.

The flow's hand-off SPEF of each level was set against sign-off's SS
file with ``scripts/spef_compare.py``. It reads both files strictly,
groups the nets by the routed DEF (clock nets, nets over 50 um with most
of their length on M6 and M7, nets under 10 um mostly on M2 and M3, the
rest), and gives per net the total, ground and coupling capacitance,
the sum of the resistors and the largest Elmore delay to a sink. A
fitted capacitance per length of each layer came from a least-squares
fit of every net's capacitance on its wire length by layer.

Setup was then read at the slow corner with each SPEF in two timers:
in the layout tool as the flow's final stage reads it (both corners,
constraints before the parasitics), and in OpenROAD as sign-off reads
it (sign-off's own database, SPEF before and after the constraints,
OCV). The OpenROAD
session with sign-off's SPEF gave sign-off's figures again (+8.19 ps
at the slice, +7.83 ps at the top).

2 Cause
=======

Via resistance, corner scaling, the M8 and M9 values and the derates
are not the cause. The flow's database already holds the kit's via
resistances from the platform's RC script, both sides derate by the
same 5%, and no signal runs on M8 or M9 (the top's extraction came out
identical with the M8 and M9 values of its database set to zero).

The cause is the layout tool's extraction engine, which reads the kit's
rules with more capacitance than OpenRCX does. On every level the
median net carries 11 to 12% more, short M2 and M3 nets 16% more, and
long M6 and M7 nets 2% more, while resistance is 1 to 2% low. Most of
the flow's couplings are grounded, which changes no timing, because
both timers ground couplings and the total is kept. Cutting the engine's
context to the adjacent metal layers and taking its older engine brings
the median within 3.4% on all three levels. The fitted capacitance per
length is given below as sign-off's value at the slice and as the
flow's excess over sign-off's before and after.

=====  ============  ============  ============  ============  ============
Layer  Slice fF/um   Slice before  Slice after   Top before    Top after
=====  ============  ============  ============  ============  ============
M2     0.238         +21.5%        +3.3%         +23.6%        -0.6%
M3     0.180         +7.4%         +2.8%         +8.4%         +4.0%
M4     0.209         +5.5%         +3.2%         +4.7%         -1.3%
M5     0.193         +3.6%         +2.6%         +6.7%         +3.0%
M6     -             -             -             +0.4%         +2.5%
M7     -             -             -             +3.9%         +6.5%
=====  ============  ============  ============  ============  ============

The extra capacitance costs the worst register paths 3 to 5 ps
(3.3 ps at ``sq2_valid`` of the top, 4.9 ps at ``expected[6]`` of the
slice), which is only a small part of the gap in the flow's figures. The larger
part is the output ports, whose budgets count from the clock at a
register near the clock mean. With sign-off's own SPEF in both timers
the data arrive at the same time (519.4 ps at ``sq_giveback[1]`` of the
slice, 809.5 and 809.7 ps at ``fab3_data[105]`` of the top), but the
required times differ by 20 ps and 53 ps. The layout tool times the
reference register's clock with the early derate and credits the common
part of the tree. OpenSTA takes the late arrival there, as for the
launch, and credits nothing. The slice's port reads -11.7 ps in the
layout tool against +8.6 ps in sign-off, and the top's fabric outputs
-16.6 ps against +36.7 ps. No extraction setting closes that.

A third, smaller difference is OpenRCX's treatment of one long straight
wire. Net ``net1384`` of the slice (74 um of M5 ahead of the
``sq_giveback[1]`` output buffer) is one 1,405 ohm resistor in
sign-off's SPEF, with 11.1 of its 13.4 fF at the far end, so its Elmore
delay is 16.5 ps where the flow's evenly split wire gives 10.4 ps. That
path is 6 ps faster on the flow's extraction. With its resistors merged
without a limit the flow's extraction gave this net 15.9 ps, but it
raised the median Elmore delay of all nets to 1.11 times sign-off's,
so that setting was not taken.

3 Change
========

Both extraction procedures of the tools folder's hook take the layout
tool's older extraction engine and cut the context to the adjacent
metal layers. The plain procedures of ``flow/common/router.tcl`` are
OpenROAD's own extraction, as sign-off runs it, and stay. The change
was tested from a copy of the hook, sourced through the flow's router
script in a session of its own on each final database. The extraction
handed to timing and the written SPEF gave the same slacks. The
repository's hook was not changed in this run, since a rebuild was
reading it.

4 Results
=========

The first table gives the capacitance and resistance ratio of the
flow's extraction to sign-off's, as the median over nets (5% and 95%
points in brackets).

==========  ============  =====================  =====================  =====================
Level       Nets          C before               C after                R before, after
==========  ============  =====================  =====================  =====================
rxdl_slice  55,733        1.121 (1.048, 1.313)   1.034 (0.988, 1.147)   0.982, 0.989
rxdl_queue  78,361        1.116 (1.041, 1.321)   1.027 (0.980, 1.116)   0.983, 0.989
rxdl        35,410        1.110 (1.013, 1.297)   1.022 (0.950, 1.121)   0.984, 0.991
==========  ============  =====================  =====================  =====================

The top's nets by group are given below, as median ratios of
capacitance and resistance.

===============  ======  ==============  ==============
Group            Nets    Before (C, R)   After (C, R)
===============  ======  ==============  ==============
Clock            303     1.206, 0.977    1.004, 0.983
Long M6 and M7   3,592   1.023, 0.986    1.036, 0.992
Short M2 and M3  15,862  1.163, 0.982    1.038, 0.990
Other            15,653  1.087, 0.986    1.006, 0.992
===============  ======  ==============  ==============

A few of the compared nets follow, with capacitance in fF and
resistance in ohm, before, after and at sign-off.

=========================================  ====================  =====================
Net                                        C                     R
=========================================  ====================  =====================
rxdl ``clk_tree_root_out``                 57.83, 57.14, 58.30   4,434, 4,452, 4,470
rxdl ``scan_en_clk_tree_top_west_net``     91.33, 90.06, 89.64   9,749, 9,802, 9,849
rxdl ``_02507_`` (M2, M3)                  2.60, 2.25, 2.25      435.3, 437.4, 441.6
rxdl_slice ``clknet_0__015403_``           25.39, 25.06, 24.21   2,940, 2,952, 2,968
rxdl_slice ``net1629``                     44.90, 41.48, 41.61   7,883, 7,911, 7,982
rxdl_slice ``_028518_`` (M2, M3)           2.46, 2.36, 2.28      517.8, 519.8, 526.3
=========================================  ====================  =====================

The slacks below are in ps at the slow corner, for the flow's SPEF
before and after the change and for sign-off's SPEF. The OpenROAD rows
are timed as sign-off times. The last column gives the median change
and the largest loss of slack after the change, over sign-off's 50
worst ends and against sign-off's SPEF in the same timer.

======================================  ======  ======  ========  ==================
Level, timer, end                       Before  After   Sign-off  50 ends, after
======================================  ======  ======  ========  ==================
Slice, OpenROAD, worst                  +2.6    +6.7    +8.2      -1.6, -8.0
Slice, OpenROAD, ``expected[6]``        +3.3    +6.7    +8.2
Slice, OpenROAD, ``sq_giveback[1]``     +15.0   +12.9   +8.6
Slice, layout tool, worst               -6.5    -5.6    -11.7     -1.4, -8.2
Slice, layout tool, ``expected[6]``     +2.2    +5.6    +7.1
Top, OpenROAD, worst (``sq2_valid``)    +4.5    +8.4    +7.8      -1.0, -8.9
Top, OpenROAD, ``fab3_data[105]``       +39.2   +35.8   +36.7
Top, layout tool, worst (fabric)        -14.3   -17.7   -16.6     -1.2, -8.7
Top, layout tool, ``sq2_valid``         +4.4    +8.4    +7.7
======================================  ======  ======  ========  ==================

Before the change the same 50 ends in OpenROAD moved by a median of
-4.3 ps (largest loss 16.8 ps) at the slice and +2.4 ps (largest loss
10.9 ps) at the top. The top's TNS in the layout tool is -5,345 ps
before, -8,496 ps after and -7,401 ps on sign-off's SPEF, all at the
fabric outputs.
Hold over both corners in the layout tool reads +11.4, +11.0 and
+11.0 ps at the slice, and +10.5, +8.7 and +9.6 ps at the top.

5 Open items
============

- The output ports stay apart by 20 ps (slice) and 53 ps (top) between
  the two timers on the same parasitics, so the flow's figures of both
  pending rows stay negative after the change (slice -5.6 ps, top
  -17.7 ps). The layout tool's reading is the more pessimistic one.
- The change was not run through a rebuild. Repair, the partitions'
  timing views (which the top's sign-off reads) and the top's hold
  repair will move with it, and hold at the top's final database reads
  0.9 ps below sign-off's.
- The engine and context were chosen by correlation on these three
  layouts, and not from what the engine's options model.
- The largest losses of 8 to 9 ps over the 50 worst ends were not
  traced to their nets. Ends behind one long straight wire, as behind
  ``net1384``, read up to 6 ps better than on sign-off's SPEF.
- Crosstalk was not compared, since neither timer reads couplings.

A comparison takes 11 to 16 s per level, an extraction in the layout
tool 4 to 7 s, and a timing session 3 s in the layout tool and 50 to
120 s in OpenROAD.
