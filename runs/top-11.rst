.. ----------------------------------------------------------------------
.. top-11.rst
.. Top change-order round: output budgets and long wires
.. ----------------------------------------------------------------------

========================================================
top-11: top change-order round, output budgets and wires
========================================================

1 Changes
=========

Both partitions keep the layouts of run top-10. The top's change-order
round was changed in two places and run again on the routed top of run
top-10, and the top was signed off whole, alone on the machine.

=========================================  =====  =====================================
Change                                     Level  Covering runs
=========================================  =====  =====================================
The round's setup passes time the          top    ``make handoff-ports``
transmit and fabric outputs as the
hand-off views do
A load over the slew limit whose driver    top    sign-off electrical check
is within it gets a repeater halfway
along its wire
=========================================  =====  =====================================

2 Fabric outputs
================

In run top-10 the fabric outputs missed their budget at SS by 17.0 ps
at ``fab1_data[5]`` in the top's Liberty and by 15.3 ps flat on the
hand-off parasitics. The path runs from the queue's output register
through its output inverter and buffer to the top, where a repeater and
two hold buffers (``hold55893``, ``hold53973``, 71 ps at SS) lay ahead
of the port, which had 69.9 ps of hold at FF. The round's own timing
read the port at +5.6 ps and kept both buffers.

The two timings differ in the reference of the output budget:

==========================  ==============================  ==============================
Figure at SS                Round's constraints (top-10)    Hand-off views
==========================  ==============================  ==============================
Reference register          ``access_data[20]`` of the      ``g_station[0]`` station
                            ring bridge, chosen over SS     register nearest the SS mean
                            and FF together
Capture at the reference    481.1 ps, with 13.9 ps of       455.5 ps (early), no common
                            common-path credit              path
Arrival at the port         788.3 ps                        769.8 ps (flat)
Slack                       +5.6 ps                         -15.3 ps (flat), -17.0 ps
                                                            (Liberty)
==========================  ==============================  ==============================

Both columns read the final database of run top-10. The round's
arrival is 18.5 ps later, 9.0 ps of it from the driving cell that the
functional constraints give the clock port, so that the round read the
fabric outputs 21 ps better than the hand-off views.
Its setup passes, the hold trimming among them, now time the transmit
and fabric outputs from the slow corner's early arrival of the register
nearest that corner's mean, with no common-path credit, as the hand-off
views do. The reference is read again after the round balances the
register clusters (``data_out[188]`` at 442.2 ps before, ``data_out[426]``
at 463.3 ps after), and the functional budgets are set back before the
round writes its database. ``fab1_data[5]`` now has one hold buffer
and meets its budget by 20.6 ps flat on the hand-off parasitics.

3 Slew
======

The two pins over the limit in run top-10 lay at the far ends of long
wires, 234 um from a BUFx24 to ``data_out[363]`` of station 0 and 166
um to ``remap21352/B``, where no larger driver helps. The round's last
pass now gives a load over the limit whose driver is within it a
repeater (``BUFx12f_ASAP7_75t_SL``) halfway to its farthest such load,
moved out of any partition's halo. Both wires took one, at (232.09,
173.34) and (166.86, 4.32) um, and no pin of the round is over its
280 ps limit.

4 Layout
========

=====  =====================================  ============  ============  ==========
Level  Stage                                  Setup (ps)    Hold (ps)     Violations
=====  =====================================  ============  ============  ==========
top    route (as run top-10)                  -143.2        -16.4         0
top    final                                  +3.9          +10.0         0
=====  =====================================  ============  ============  ==========

The round swapped 1,910 cells on paths within 30 ps of setup to SLVT
(1,890 in run top-10) and took out 1,537 hold buffers ahead of such
paths (2,923), and rerouted 3,152 nets (3,617) with no router
violation. Rebuilt from the committed scripts, the round's DEF is
identical.

5 Sign-off
==========

The top was signed off whole twice on the same layout, each time alone
on the machine at six jobs: run a without ``--record``, and run b with
it, after the pending list had been brought up to date with run a. The
partitions keep their whole runs of run top-10.

=======  ==================  ===================================================
Run      Verdict             Failed or open
=======  ==================  ===================================================
a        FAIL                drc (three V0.M1.AUX.3 markers inside the
                             partitions), electrical (the pending row of the two
                             slew pins, which no longer fail), record (figures
                             not yet recorded); ir and levels open
b        OPEN                drc, ir and levels, each on its pending row; record
                             wrote 35 figures to runs/signoff.csv
=======  ==================  ===================================================

Run b's verdicts, in the order they ended (7,428 s in all):

::

    PASS  lock, placement, size, structure, equiv, design, crossings,
          grid, rtl, parasitics, electrical (13 of 13), slack (42 of 42),
          corners, coverage, power, lvs, bench (15 of 15), routing,
          macros, clocks, exceptions, constrained, sdc
    OPEN  ir           0 of 2 items passed, 3765 s
    PASS  gatesim      22 of 22 items passed, 3782 s
    PASS  mutants      2 of 2 items passed, 5040 s
    OPEN  drc          3 of 4 items passed, 7428 s
    OPEN  levels       1 of 2 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF OPEN rxdl (not signed off): 26 passed; open: ir, drc, levels;
          not applicable: frozen, antenna, rebuilt, faults, record

Run a took 7,243 s, most of it in the DRC deck on 292 of the top's
1,456 windows. Its three markers are each a 36 nm router jumper on M1
between two V1 vias beside a cell's own V0: the slice's own marker at
(107.22, 1.48) um of its outline, seen in slices 0 and 1, and one in
the queue partition at (224.15, 5.26) um of its outline on net
``_031142_``, in a window that the queue's own run did not sample. They
stand in signoff/pending as ``rxdl:drc:rule/V0.M1.AUX.3``.

Both runs gave the figures below.

==========================  ==================
Figure                      Top
==========================  ==================
Setup, SS (views)           +7.5 ps
Hold, FF (views)            +9.6 ps
Power (TT, workload)        958.3 mW (block)
Static drop, VDD / VSS      3.25% / 2.57%
Mutants                     93.3% (control 95.0%)
Coverage, lines / branches  100% / 100%
Router violations           0
Top cell area               3,768.8 um2
==========================  ==================

6 Own checks
============

Run one by one on the final layouts: the port check on the hand-off
views, and the flat checks on the sign-off netlists and parasitics of
run a.

========================  ====================================================  =======
Check                     Figure                                                Result
========================  ====================================================  =======
check-route               slice -7.6 ps and queue -30.3 ps setup in the flow    OPEN
                          (listed), top clean and met
check-utilization         63.4% and 63.3% at the floorplan                      PASS
check-channels            6.210 to 11.718 um                                    PASS
check-slvt                11.6% of 350,101 cells                                PASS
check-hold-share          4.73% of 58,958 um2                                   PASS
check-clock               insertion 607.8 ps, skew 76.9 ps, taps 8.3 ps         PASS
flat-timing               setup +4.2 ps at SS, hold +4.2 ps at FF               PASS
handoff-ports             fabric outputs +9.4 ps at SS in the top's Liberty,    PASS
                          +10.3 ps flat
boundary-slack            tightest 8.5 ps setup (slices to stations), 8.5 ps    -
                          hold (stations into the queue)
scan-shift                8, 8 and 45 chains                                    PASS
xcheck, xcheck-netlist    1,200 cycles after each reset                         PASS
equiv-rxdl                final netlist against the RTL                         PASS
check-ir-budget           4.07% per rail (top 3.25% + slice 0.81%), listed      FAIL
========================  ====================================================  =======

7 Not run
=========

The partitions were not laid out or signed off again, so the slice's
DRC marker and the queue's, which only the top's run samples, stay
open. ``make checks`` was not run as one target; its checks were run
one by one as given in section 6. CI was not run locally on this
commit.
