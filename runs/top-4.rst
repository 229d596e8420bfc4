.. ----------------------------------------------------------------------
.. top-4.rst
.. Top rebuilt from its grid for DRC, drop and timing
.. ----------------------------------------------------------------------

==================================================
top-4: the top rebuilt from its grid
==================================================

1 Starting point
================

The top of run top-3 routed clean, but its first whole sign-off run
failed DRC at every via stack between its M5 and M8 straps, read 7.50%
of static drop on VDD and 6.72% on VSS against the top's 2.0% share,
and missed setup by 11.8 ps at the PCS inputs of slice 1 and hold by
5.8 ps at the queue's inputs from the sq stations of link 1. The
partitions were not rebuilt for this run.

2 Power grid
============

Each stack from M5 to M8 takes an M6 pad as tall as the M8 strap. With
1.6 um straps the pads were 1.514 um tall, over the 0.64 um that M6
allows across its length (M6.W.2), and the V7 array covered its M7 pad
to both ends (V7.M7.EN.1), because the stack's V7 array had 21 rows and
its V6 array 20. With 0.544 um straps both arrays have seven rows, the
pads are 0.500 and 0.522 um tall, and the V6 via's M7 pad encloses the
V7 cuts by 11 nm at each end.

The drop was traced with the layout tool's own analysis on the routed
top-3 database, with the grid drawn again for each variant and the
power of sign-off's report (a script since replaced, run drop-1). That
analysis read 9.83% on VDD and 2.00% on VSS for the grid as built, so
it differs from sign-off's, which read 46.5 mV on VSS at the slices
where it reads 7.5. It was used only to rank the variants below. With
the resistance of M1 to M4 and their vias set to nothing, VDD fell
from 9.83% to 2.99%: the worst drop lay in the cells of the first and
last rows, whose rails lie on the die edge, where no strap can take a
via to them. Those rows now hold no cells. The table below gives the
worst drop of the variants, with those two rails left out.

==========================================  ==========  ==========
M8 straps                                   VDD (mV)    VSS (mV)
==========================================  ==========  ==========
1.6 um every 10 um (top-3)                  21.1        14.0
1.6 um every 10 um, six rows of cuts        16.5        16.3
0.544 um every 10 um                        -           22.8
0.544 um every 5 um                         14.3        13.5
0.544 um every 3.4 um (this run)            12.0        10.6
==========================================  ==========  ==========

The last keeps the M8 cover at 32%, as before, so the M6 tracks under
the straps are blocked no more than before, and it has about three
times as many stacks.

3 Routing and change orders
===========================

Global route gave -84.5 ps and -344 ps of TNS with +10.1 ps of hold,
and detailed routing reached no violation in its first call (-58.0 ps,
-98.3 ps, +9.1 ps), in 32 minutes against 55 for top-3. The
change-order stage was run twice on that route, with the steps below.

- The hold chains between the PCS ports and the slices take SLVT cells
  (2,084 buffers). SLVT buffers are 1.54 times slower at SS than at FF,
  against 1.81 for RVT (BUFx4, 10 ps input slew, 2.88 fF), so the same
  hold delay costs less setup. The four RVT buffers ahead of
  ``pcs1_data[481]`` took 166 ps at SS.
- Inverters and buffers that drive a slew or load miss, or a setup miss
  with more than 150 ps of slew, are sized up within their family.
- Hold at the partitions' input pins was padded to 26 ps where setup
  allowed 30 ps, because sign-off had read the queue's inputs 15.6 ps
  worse at the fast corner than the flow. The queue's clock pin sees
  87 ps of slew from the long branch wire.

The pads at the partition pins broke setup. In the first round the tool
placed them far from their pins, and in the second they were given the
pin's location but legalized far into the full station row. The table
below gives the flow's figures on its own extraction.

=====  =====================================  ==========  ==========  ===========  =============
Round  Pads at partition pins                 Nets        Router      Eco WNS      Final WNS,
                                                          calls       (ps)         TNS, hold (ps)
=====  =====================================  ==========  ==========  ===========  =============
a      193, placed by the tool                11,284      1           -91.0        -91.0, -15,862,
                                                                                   -3.7
b      204, at the pin, then legalized        6,799       11          -152.0       -152.8, -13,392,
                                                                                   -3.7
=====  =====================================  ==========  ==========  ===========  =============

The worst end of round b, ``u_queue/sq2_valid``, is reached from its
station register through an inverter and a pad that drives 14.7 fF, and
the queue's view requires it 189 ps before the clock edge. The pad
step was removed after this run, and the queue's hold at the fast
corner was left to sign-off's report below.

The pad step was removed, and the change-order round was run once more
on the same route: one router call, -12.4 ps and -2,191 ps of TNS with
+10.8 ps of hold on the flow's extraction. The final stage's hand-off
extraction reads -24.1 ps at the fabric outputs and -4.7 ps of hold.
That database is the one signed off below.

4 Sign-off
==========

The sign-off command ran whole on the top at twelve cores. The items
that changed from run top-3 are given in the table below.

=======================  ==========================  ==========================
Item                     top-3                       top-4
=======================  ==========================  ==========================
Setup, func SS           -11.8 ps, 37 ends (PCS)     -6.8 ps, 4 ends (ring
                                                     node counter 18)
Hold, FF                 -5.8 ps, 19 ends (sq        -3.3 ps, 2 ends
                         stations to the queue)      (fab1_credit)
Slew, SS                 6 pins, 0.379 ns            2 pins, 0.337 ns
Port buffers             1,688 fabric ports          896 fabric ports
Drop, VDD                7.50% (52.5 mV)             4.02% (28.1 mV, u_slice1)
Drop, VSS                6.72% (47.1 mV)             4.03% (28.2 mV, u_slice3)
DRC M6.W.2               1,414 markers               none
DRC V7.M7.EN.1           423 markers                 none
DRC V0.M1.AUX.3          2 markers                   3 markers
=======================  ==========================  ==========================

DRC drew 292 of the die's 1,456 windows in both runs. Its summary
lines were::

    FAIL  drc          3 of 6 items passed, 3310 s
            fail pending/rule/M6.W.2: nothing fails under the pending row rxdl:drc:rule/M6.W.2: remove the row
            fail pending/rule/V7.M7.EN.1: nothing fails under the pending row rxdl:drc:rule/V7.M7.EN.1: remove the row

Both rows were removed. LVS passed (7 of 7 items). The run ended with
SIGNOFF FAIL on DRC, only because of those two rows, and OPEN on drop,
slack, slew, port buffers, levels and record.

Gate simulation passed with the testbench of run mutants-2, so the
deadlock test's entry phase passes on the top's netlists, though it
fails on the queue's synthesized netlist alone. The project's own
checks on this database read 9.0% SLVT over 343,480 cells and hold
buffers at 5.76% of cell area. Run after sign-off on its parasitics,
they read an insertion delay of 653.2 ps, skew of 87.8 ps across the
design and a tap window of 11.5 ps, over its 10 ps limit: the west
slices' taps (251.5 and 252.5 ps) now arrive about 10 ps after the east
ones (241.1 and 243.5 ps), against 6.4 ps in run top-3, which has not
been traced. Flat timing reads -7.7 ps of setup in the ring node's
counter 18 and -17.2 ps of hold at scan outputs 40 to 43. The levels'
drops add up to 5.33%.

The partitions were not rebuilt. The slice's whole run (signoff-4)
passed every check but its drop (1.30% and 1.26%), its one DRC marker
and its record, each listed in signoff/pending. The queue's whole run
passed every check but gate simulation of its synthesized netlist with
the new deadlock test, and its record.

5 Still open
============

The drop is about twice the top's share. With the edge rails fixed it
now lies at the slices' centres, between the bumps and the slices' M5
straps. A denser bump lattice or more M9 cover needs another rebuild
from the grid stage.
