.. ----------------------------------------------------------------------
.. top-5.rst
.. Change-order round on the routed top of run top-4
.. ----------------------------------------------------------------------

==============================================
top-5: change-order round on the routed top
==============================================

1 Changes
=========

The top's grid, placement, clock tree and route are those of run
top-4. Only the change-order stage was changed, with the steps below,
and run again on the same routed database. Each swap to SLVT keeps
footprint and pins, so the wires stay as they are.

- Cells on the paths that meet setup by less than 15 ps on the round's
  own extraction take SLVT (195 cells). The round read the ring node's
  counter 18 at -12.4 ps where sign-off read -6.8 ps in run top-4.
- Registers whose output slew exceeds 150 ps take SLVT (5 registers).
  A station register with 195 ps into 12 fF had missed the queue's pin
  by 0.4 ps at sign-off in a first run of this round.
- The H-tree's root and the branch buffer of the later slice pair take
  SLVT. The round read the west taps at 259.9 ps and the east ones at
  250.6 ps, so ``clk_tree_west`` was swapped.
- Outputs that the queue partition drives get an SLVT BUFx6f at the
  port. An RVT BUFx4 there had cost up to 39.7 ps (run top-3). A port
  counts as buffered only when a buffer or inverter is its one load or
  its driver, which ring_rst_n and test_mode were not.

The table below gives the round's own figures on its extraction, and
the final stage's hand-off extraction.

=====================================  ==============  ==============
Figure                                 top-4           top-5
=====================================  ==============  ==============
Round, worst setup (ps)                -12.4           -4.3
Round, total negative setup (ps)       -2,191          -13.4
Round, worst hold (ps)                 +10.8           +6.6
Bare ports buffered                    37              1,851
Router calls                           1               1
Final, worst setup, TNS, hold (ps)     -24.1, -14,213, -26.2, -6,911,
                                       -4.7            -3.0
=====================================  ==============  ==============

2 Sign-off
==========

The sign-off command ran whole on the top at ten cores, with
``--record``. The items that changed from run top-4 are given below.

=======================  ==========================  ==========================
Item                     top-4                       top-5
=======================  ==========================  ==========================
Setup, SS                -6.8 ps, 4 ends (ring       +15.6 ps (queue's sq0
                         node counter 18)            input), fabric outputs
                                                     +42.5 ps
Hold, FF                 -3.3 ps, 2 ends             -1.4 ps, 8 ends (station
                         (fab1_credit)               registers to the queue's
                                                     sq data inputs), -4.1 ps
                                                     in all; fab1_credit +37.0
Slew, SS                 2 pins, 0.337 ns            1 pin, 0.335 ns
                                                     (rebuffer6296/A)
Port buffers             896 bare fabric ports       none bare
Drop                     4.02% and 4.03%             4.02% and 4.03%
=======================  ==========================  ==========================

The eight hold misses are station registers of the east clusters that
drive a queue input through one inverter. The round read every hold
path at +6.6 ps or better, so the flow's extraction and the queue's
fast view still differ by more than 8 ps at these pins, as they did at
fab1_credit in run top-4. The slice and the queue were not rebuilt; the
queue's own whole run in this period (with the corrected testbench of
run gatesim-queue) passed every check, the first level to do so.

The DRC markers are the three V0.M1.AUX.3 markers of run top-4, at the
same places. LVS passed. The levels check read the slice's whole run
(signoff-4) as OPEN, and found no whole run of the queue that had
judged its GDS: the queue's run had not ended when the top's run began.

3 Clock and flat timing
=======================

The project's clock and flat-timing scripts were run on this run's
parasitics with those of runs signoff-4 (slice) and the queue's whole
run. The SLVT root brought the latest register from 653.2 ps to
623.3 ps, but the SLVT west branch buffer moved the west taps from
10 ps behind the east ones to 24 ps ahead of them.

==========================  ==========  ==========  ==========
Figure                      top-4       top-5       Limit
==========================  ==========  ==========  ==========
Insertion delay (ps)        653.2       623.3       650
Tap window (ps)             11.5        27.5        10
Skew, all sinks (ps)        87.8        118.6       120
Flat setup, SS (ps)         -7.7        -8.6        0
Flat hold, FF (ps)          -17.2       -4.9        0
==========================  ==========  ==========  ==========

The flat setup misses now lie at the PCS input registers of slice 1,
whose clock arrives early, and the flat hold misses at input registers
of the queue's lane 6. The round now tries the branch buffer's RVT,
LVT and SLVT cells and keeps the one that leaves the taps closest. On
the route of this run it kept RVT, since the round's own extraction
read both faster cells past the east taps by more than the 9.3 ps lag.
The tap window therefore stays open.
