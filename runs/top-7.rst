.. ----------------------------------------------------------------------
.. top-7.rst
.. Closure rebuild of every level
.. ----------------------------------------------------------------------

======================================
top-7: closure rebuild of every level
======================================

1 Changes
=========

Every level was built again from its netlist with the changes below,
each traced to a report of run top-6 or of the trials in section 2.

- The top's route stage had left 918 violations after three router
  calls. 615 of them lay at the rail stacks of the top's M5 strap
  pairs, and all of them in the strips of the partitions next to the
  station row, where the links' buses crossed on M6 over the
  partitions' own M5 pins. Global route had filled those strips to 123%
  of what the router fills with ease. The top's strap pairs are now
  10.8 um apart, and global route capacity is cut by 40% on M6 and 20%
  on M7 over a 10.8 um strip of each slice and a 5.4 um strip of the
  queue beside the station row. On the same placement, what passed
  115% fell from 418 tracks to 16, and the route stage ends with the
  router's own clean-up (``finish_route``) should a call leave markers.
- M2 is the top's lowest routing layer. Jumpers that the router drew on
  M1 across a cell had broken V0.M1.AUX.3 beside the cell's own V0. The
  partitions keep M1 (section 3).
- Port buffers are built at placement, after repair, and the SLVT
  buffers at partition outputs are kept from resizing. The scan enable
  tree and the H-tree's threshold choice are built in the clock stage,
  and the tree's buffers are kept from resizing too. The change-order
  round keeps setup, slew and hold repair on extracted parasitics.
- The round trims hold buffers ahead of output ports that miss setup,
  through the port's own buffer, which the walk had never reached. It
  works to 0.28 ns of slew and buffers a partition pin whose net is over
  that, since it cannot size the partition's own driver. The four slew
  pins of run top-6 were all nets driven by a slice's BUFx2 port buffer
  into a BUFx12f of the top.
- A partition's change-order round removes tie cells that drive
  nothing, the five unannotated drivers of flat timing (run flat-1).
- The layout tool's extraction takes its earlier engine with the
  context cut to the adjacent layers, within 3.4% of sign-off's
  capacitance in the median (run extract-1).
- Both rails' bumps lie on the lattice's even rows, so that VSS has a
  bump row 1.5 um from the slices' centre row as VDD has (run drop-2).

2 Trials on the partitions of run top-6
=======================================

The top was built three times on the partitions of run top-6 before
the rebuild. The table below gives the figures of each trial.

==================================  ===============  ===============  ===============
Figure                              a                b                c
==================================  ===============  ===============  ===============
Changes                             strap pairs      a, with the      b, with the
                                    10.8 um, port    strips' capacity bumps, hold
                                    buffers and      cut              trim at ports
                                    enable tree
                                    moved
Global route WNS, TNS (ps)          -103.6, -1,895   -28.9, -723      -46.2, -858
Tightest area of global route       122%             114%             114%
Route stage, violations             689 after 3      0 after 1 call   0 after 1 call
                                    calls            (187 s)
Change-order round, WNS, TNS,       -42.0, -451,     -                -27.5, -97,
hold (ps)                           +9.0                              +8.9
Round, violations                   617 after 6      -                0 after 1 call
                                    calls
==================================  ===============  ===============  ===============

In trial a the router's clean-up mended 33 of the 689 markers, and
routing the nets in violation again from new guides left more, since
global route had no room left in the strips. Trial c showed the scan
enable tree, built in the clock stage, sized down by the repair at
global route, which sees the enable as a constant, until the station
registers' enable pins read 1.2 ns of slew. The tree's buffers were then
kept from resizing.

3 Tried and taken back
======================

Supply pads of 0.312 um on the partitions' straps under the top's M8
straps near their centre rows (run drop-2) were built into both
partitions. The router's check counted each pad, joined to its strap,
as a non-rectangular M5 shape, and left 280 Rect Only markers in the
slice after four calls, two at each of its 140 pads. With its 960 pads
the queue's global route missed setup by 41.8 ps, past the stage's
floor of 35 ps, where it had read +3.4 ps without them. Both partitions
keep the grid of run top-6. With M2 as their lowest routing layer as
well, the queue's dense pin places had more nets than tracks and 2,986
violations stayed after two calls, so the partitions keep M1.

4 Build
=======

The slice and the queue were built again from their global routes,
which the changes above leave as they were, and the top from its
netlist on their new views. The table gives the flow's own figures at
the slow corner, with the extraction of run extract-1 from the route
stage on.

=====================================  ==============  ==============  ==============
Figure                                 Slice           Queue           Top
=====================================  ==============  ==============  ==============
Global route WNS, TNS (ps)             -29.8, -447.5   +3.4, 0.0       -23.7, -34.2
Route stage, violations                0 after 1 call  1 after 3       0 after 1 call
                                                       calls
Route stage WNS (ps), hold (ps)        -16.4           +4.9            -1.8, +0.1
Change-order round, violations         0 after 1 call  0, a short      0 after 1 call
                                                       routed again
Round WNS (ps), hold (ps)              -5.8, +11.0     +5.0, +11.0     +18.4, +11.1
Final hand-off WNS, hold (ps)          -5.8, +11.0     +5.1, +11.0     +2.4, +11.1
=====================================  ==============  ==============  ==============

The top's round before its repair read -1.8 ps and +0.1 ps of hold, so
the round now only swaps 7 cells on near paths to SLVT and sizes up 4
drivers; it trims no hold buffer, since no output misses setup on its
extraction. A first build of the top, on the queue's views before its
short was routed again, trimmed 778 hold buffers ahead of the fabric
outputs and read +15.7 ps at the hand-off; trial c trimmed 65. The queue's round left one
short between two signal nets at a dense pin place after three calls;
the nets were routed again from new guides, which cleared it in the
next call, and the round does so since.

5 Sign-off
==========

Each level's whole sign-off run was made on these layouts with
``--record``, the partitions first, at five and four cores, and the top
after them at ten. The slice and the queue ended with SIGNOFF PASS. The
top ended with SIGNOFF FAIL on three items that were not listed when it
began, and its drop and one DRC marker stayed open.

=======================  ====================  ====================  ====================
Item                     rxdl_slice            rxdl_queue            rxdl
=======================  ====================  ====================  ====================
Verdict                  PASS                  PASS                  FAIL
Setup, SS                +2.0 ps               +22.5 ps              +14.4 ps on the views
Hold                     +11.0 ps              +11.0 ps              +10.7 ps
Minimum period           met                   met                   u_slice0..3/clk, 0.19
                                                                     ps over 709 ps
Slew, SS                 met                   met                   slew_buffer36762/A,
                                                                     0.328 ns
Port buffers             met                   met                   rst_n, ring_rst_n and
                                                                     test_mode bare
Drop VDD, VSS            0.86%, 0.62%          0.44%, 0.34%          3.21%, 2.76%
DRC                      pass                  pass                  V0.M1.AUX.3 at
                                                                     (322.57, 15.79) um
LVS, levels              pass                  pass                  pass, both partitions
Power                    126.0 mW              412.6 mW              952.1 mW (estimate)
=======================  ====================  ====================  ====================

Some lines of the top's report::

    FAIL  electrical   10 of 13 items passed, 77 s
            fail slew/func/SS: 1 pins over; worst slew_buffer36762/A 0.3275 ns (at most 0.32)
            fail port_buffers: 3 ports meet logic with no buffer or pad between: ring_rst_n, rst_n, test_mode
    FAIL  slack        41 of 42 items passed, 78 s
            fail min_period/func/SS: -0.000192 ns (at least 0), u_slice0/clk; 4 of 4 endpoints miss
    OPEN  ir           0 of 2 items passed, 938 s
            fail drop/VDD: 3.2121 % (at most 2), 22.5 mV at u_slice0 (91.864, 86.13)
            fail drop/VSS: 2.7621 % (at most 2), 19.3 mV at u_slice3 (472.36, 86.13)
    OPEN  drc          3 of 4 items passed, 2484 s
            fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 ...' at (322.57, 15.79)
    PASS  levels       2 of 2 items passed, 0 s

The marker at the top's own cells in run top-6 is gone with M2 as the
top's lowest layer. The one left lies inside slice 2, on a jumper that
the slice's router drew on M1 (slice x 32.697 um, y 9.297 to 9.333 um),
in a window that the slice's own run does not draw. The moving of the
VSS bumps took VSS from 3.39% to 2.76%, and VDD stays at 3.21%.

The three failures have causes found in this run. Repair after
placement removed the port buffers of rst_n, ring_rst_n and test_mode,
which the change-order round had rebuilt at the end in run top-6. The
legalizer moved the round's slew buffer on a slice pin 10 um along the
slice's edge into a channel. The slice's timing view, written from the
layout tool's reading of the slice (-5.8 ps), gives the slice's clock
pin a minimum period 0.19 ps over the clock.

6 Own checks
============

The project's checks ran on the final layouts and on the parasitics of
the sign-off runs above.

==========================  ================  ================  ==========
Check                       top-6             top-7             Limit
==========================  ================  ================  ==========
Insertion delay (ps)        616.6             600.2             650
Tap window (ps)             2.6               2.3               10
Skew, all sinks (ps)        80.1              98.4              120
Skew in the queue (ps)      58.6              58.6              60
Flat setup, SS (ps)         -2.5              +0.6              0
Flat hold, FF (ps)          +9.2              +5.6              0
Unannotated drivers         5                 0                 0
SLVT share                  9.7%              9.9%              35%
Hold buffers                5.39%             4.57%             7%
Static drop, levels summed  4.25%             4.07%             3%
Hand-off ports, fabric      -30.6 ps          -4.0 ps           0
outputs from outside
==========================  ================  ================  ==========

The scan shift passes on every chain of the three netlists (8, 8 and
45 chains), the
four-state check on the RTL and the netlists, equivalence on every
level, and the early sign-off and floorplan checks on the placed
levels.

7 Trial d and what is open
==========================

Keeping every port buffer from repair, and putting the slew buffer just
outside the partition's halo, were built as trial d on the partitions
of this run. The change-order round then needed swaps of kept cells,
and the top routed clean in one call, but its hand-off read -13.6 ps at
u_queue/sq2_class[1], a station path that the round's swaps could not
mend. Both changes were taken back, so that the flow in the repository
is the one of this run, and the three items are listed in
signoff/pending with their causes. The drop at the slices stays above
the top's share, and the slice's timing view needs a margin on its
own worst path before the top can pass its minimum period check.
