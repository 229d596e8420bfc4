.. ----------------------------------------------------------------------
.. top-6.rst
.. Top rebuilt on the slice with register file straps
.. ----------------------------------------------------------------------

==================================================
top-6: the top rebuilt on the slice's new straps
==================================================

1 Build
=======

The slice of run signoff-5, with a strap pair over every register
file, gives the top new pin shapes, so the top was built again from its
floorplan with the grid, scripts and change-order round of run top-5.
The queue was built again by the same scripts and its GDS, DEF, LEF and
timing views came out byte for byte as before, except for the GDS,
which was streamed again and differs from the one its whole run had
judged.

=====================================  ==============  ==============
Figure                                 top-4           top-6
=====================================  ==============  ==============
Global route, WNS and TNS (ps)         -84.5, -344.4   -41.2, -423.9
Detailed route, violations after       0 in 1 call     918 after 3
each router call                                       calls, in the
                                                       station row
Change-order round, WNS, TNS, hold     -12.4, -2,191,  +0.8, 0.0,
(ps)                                   +10.8           +10.5
Round, router violations               0               1, then 0
Final hand-off, WNS, hold (ps)         -24.1, -4.7     -14.3, +10.5
=====================================  ==============  ==============

The route stage left 918 violations, all in the station row between
the slices and the queue (357 end-of-line keep-outs, 267 shorts, 120
end-of-line spacings, 86 corner spacings, most between signal wires
and the VSS via stacks on M4). The top's grid in that row is the same
as in run top-5, shape for shape. The change-order round, whose router
calls work over the whole layout, left none. The round read the west
slice taps 2.1 ps ahead of the east ones and kept the RVT branch
buffers.

2 Sign-off
==========

The sign-off command ran whole on the top at ten cores, with
``--record``, while the slice's and the queue's whole runs of the same
layouts ran again. Its figures below come from the checks that had
ended when this record was written.

=======================  ==========================  ==========================
Item                     top-5                       top-6
=======================  ==========================  ==========================
Setup, SS                +15.6 ps                    +7.8 ps (queue's
                                                     sq2_valid), fabric outputs
                                                     +36.7 ps
Hold                     -1.4 ps, 8 ends             +9.6 ps at FF
Slew, SS                 1 pin, 0.335 ns             4 pins, worst 0.365 ns
Port buffers             none bare                   none bare
Drop                     4.02% and 4.03%             not judged: see below
=======================  ==========================  ==========================

The drop check read 1.26% on VDD and 1.22% on VSS, but that figure is
not the design's. The power check noted that the slice's and the
queue's power was only what their Liberty states: the slice's whole
run had been started again, which empties its folder, and the queue's
run had judged the GDS that the rebuild replaced. The analysis therefore
gave both partitions no power, where run top-5 gave them 0.13 W and
0.41 W. The drop must be read again once both partitions' runs are
current.

The run ended with SIGNOFF FAIL: its open items for setup, hold, drop,
port buffers and record covered nothing any more and were removed (the
drop is listed again with the figures of section 4), and
slew, DRC and levels stayed open. The run drew two V0.M1.AUX.3 markers, at (539.00, 81.14) um in the
east column and (322.57, 15.79) um over slice 2, and passed LVS. The
levels check found no whole run of either partition that had judged its
current GDS, since both were running again. The slice's second whole
run then ended with SIGNOFF PASS (drop 0.86% and 0.62%).

3 Clock and flat timing
=======================

The project's clock and flat-timing scripts were run on this run's
parasitics with those of the slice's second whole run and of the
queue's run then in progress.

==========================  ==========  ==========  ==========
Figure                      top-5       top-6       Limit
==========================  ==========  ==========  ==========
Insertion delay (ps)        623.3       616.6       650
Tap window (ps)             27.5        2.6         10
Skew, all sinks (ps)        118.6       80.1        120
Flat setup, SS (ps)         -8.6        -2.5        0
Flat hold, FF (ps)          -4.9        +9.2        0
==========================  ==========  ==========  ==========

The taps arrive at 208.4 to 211.0 ps. The flat setup misses lie at
fabric outputs, which the partitions' views read with 36.7 ps to spare.
Both scripts still fail on five tie cells inside the partitions that
have no parasitics.

4 Drop
======

Once both partitions' whole runs had ended, the sign-off command's
power, drop and levels checks were run again on the top alone. Each
slice counted with its own run's 126 mW and the queue with 412.6 mW,
955 mW in all. The drop read 3.21% on VDD (22.5 mV, at slice 0) and
3.39% on VSS (23.7 mV, at slice 3), against 4.02% and 4.03% in run
top-5, so the register file straps took about 5 mV off the slices'
nodes. The levels check passed for both partitions.
