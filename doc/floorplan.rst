.. ----------------------------------------------------------------------
.. floorplan.rst
.. Top-level floorplan, pins, power grid and clock tree of rxdl
.. ----------------------------------------------------------------------

============================
Barberry-RXDL top floorplan
============================

1 Design
========

The top level ``rxdl`` is a slicing floorplan of two tiers. The four link
slices ``u_slice0`` to ``u_slice3`` stand west to east in the south tier,
each above its own PCS pins. The queue partition ``u_queue`` spans the
north tier, under the fabric pins. A station row between the tiers holds
the pipeline stations of the slice-to-queue buses. A west column holds
the transmit-side registers, and an east column holds the register ring
node. The die is cut first into the two tiers and the station row, and
the south tier is then cut into slices and channels, which is a slicing
tree of the kind set out in *Floor planning by slicing trees and
geometric programming*, section 2, and in the reference plan with its
binary cut tree of *Genetic algorithms for slicing floorplans*
(figure 1). Because the partitions are hardened with fixed outlines, no
block is sized by the floorplan: the die follows from the partitions and
the channels.

The scripts are ``flow/rxdl/floorplan.tcl`` (die, partitions, keep-outs,
scan flops, fences and pins), ``pdn.tcl`` (grid and bumps),
``place.tcl`` (the top's own cells and scan chains) and ``clock.tcl``
(H-tree). Partitions are found by master
name and the top's logic by instance name, so the same scripts serve
every netlist of the top.

2 Die derivation
================

The partition outlines are read from their abstracts at every run. The
channel widths below are the only fixed inputs. They are given in
``flow/rxdl/setup.tcl``.

==================  ========  ============================================
Region              Width     Contents
==================  ========  ============================================
West column         24 um     Transmit-side registers, ``txN_*`` pins
Slice channel       10 um     Plain channel, at most 12 um
East column         14 um     Ring node, ring and test pins
Station row         14 um     Stations of the ``sq`` and ``qs`` buses
South margin        6 um      Port stubs from the PCS pins
North margin        6 um      Port stubs to the fabric pins
Keep-out            1.08 um   Around each partition, four rows or 20 sites
==================  ========  ============================================

The die width is the west column, the wider of the slice tier
(four slices and three channels) and the queue partition, and the east
column. Its height is the south margin, a slice, the station row, the
queue partition and the north margin. A queue partition wider than the
slice tier widens the channels up to their limit, and beyond that the
slice tier is centred under it. Every edge is rounded up to the site
width (0.054 um) across and to the row height (0.27 um) upward. The
channel limit is rounded down to 222 sites (11.988 um), because the
slice origins are rounded up and would otherwise open a channel to
12.042 um.

The table below gives the result of ``make floorplan-rxdl`` on the
abstracts of the routed partitions (slice 115.290 x 159.300 um, queue
partition 519.264 x 67.500 um) in run top-2. The queue partition is
wider than four slices and three channels at their limit, so the slice
tier is centred under it with 11.664 um to spare at each end.

===========================  ==================================
Quantity                     Value
===========================  ==================================
Slice tier                   4 x 115.290 + 3 x 11.556 um
Queue tier                   519.264 um
Die                          557.334 x 255.150 um
Aspect ratio                 2.18
Slice channel                11.556 um
Station row                  13.50 um (166.86 to 180.36)
===========================  ==================================

The aspect ratio follows from the partitions and is not a free variable,
unlike the bounded block ratios of *Floor planning by slicing trees and
geometric programming*, section 1. It must stay between 1.8 and 2.2.

3 Partition placement
=====================

Every partition is placed with orientation R0, so that the slices' PCS
and transmit pins face the south edge, the bus pins of all five
partitions face the station row, and their test pins face east. Each
partition is fixed and gets a placement blockage and a row cut of
1.08 um around it.

The table below gives the lower-left corners of that run.

==========  ==================  ===========
Instance    Lower left (um)     Orientation
==========  ==================  ===========
u_slice0    24.786, 6.210       R0
u_slice1    150.984, 6.210      R0
u_slice2    277.182, 6.210      R0
u_slice3    403.380, 6.210      R0
u_queue     12.042, 176.580     R0
==========  ==================  ===========

The top's own cells are held in exclusive regions, found by instance
name or by their connection to the partition pins. The table below
lists them.

================  =========================================  ==========================================
Region            Instances                                  Extent
================  =========================================  ==========================================
qs_station_N      ``g_station[N].u_qs_station*`` and the     10.8 um of the station row, centred over
                  gates from it to slice N's ``qs_*`` pins   slice N's ``qs_grant`` and ``qs_yield`` pins
station_row       ``*u_sq_station*`` and the gates from it   Slice tier width between keep-outs, less
                  to the queue partition's ``sqN_*`` pins    the four ``qs`` windows
west_column       ``*u_tx_station*``                         West of slice 0's keep-out, above the
                                                             south margin
east_column       ``u_ring_node*``, ``scan_retime_*``        East of the slice tier's keep-out
================  =========================================  ==========================================

The ``qs`` stations get windows of their own because the slice's input
path from ``qs_grant`` and ``qs_yield`` leaves only about 200 ps for
the hop from the station. The queue partition drives all four ``qs``
buses from pins near its centre, and the hop from there to the station
has over 200 ps to spare, so each station is placed over its slice's
pins and the long wire is put on the queue side. In run place-2 each
window held 20 station flops and 20 inverters, the station row 2,460
cells, the west column 388 and the east column 1,044.

The ``sq`` stations are placed the other way round. Their hop to the
queue partition has the short side of the budget (150 ps), and the queue
takes every link's bus across all nine lanes, so each ``sq`` station
register and the inverter behind it are moved under the queue pin that
they drive once the placer has spread the rest, at the height that it
chose. In run top-2 the station row then held 4,920 cells with those
gates. The transmit registers stay above the south margin, which is
left to the transmit pins and the inverters that drive them.

After repair and before legalization, every cell of no region whose
placed centre lies in a fence joins that fence (4,041 cells in run
place-2). Without
this step the legalizer moves such buffers out of the station row into
the channels and the north margin, far from their drivers.

Cells of no region, such as the reset control and repair buffers, are
placed in the channels and margins. Every row piece, the channel rows
included, ends in a tap cell, so that no cell is farther than 30 um from
a tap.

4 Pins
======

A port that is wired straight to a partition pin on the die-facing edge
is placed directly below or above that pin, on the same layer when it is
vertical and on M5 otherwise. The PCS and fabric buses therefore run as
straight stubs across the margins, which is the shortest connection
under the wirelength measure of *Application-Specific Integrated
Circuits*, section 16.2. The fabric pins take the queue partition's lane
order, so that bits ``64*k+63:64*k`` of every class port lie above lane
``k`` and parity above lane 8. The other pins are placed by region. The
table below gives the rule for each group and the count of that run.

==============================================  ======  =====================================  =====
Ports                                           Edge    Place                                  Pins
==============================================  ======  =====================================  =====
``pcsN_*``                                      South   Below the PCS pins of slice N          2,084
``txN_*``                                       South   West corner up to slice 0's PCS pins   388
``clk``                                         South   Centre of the channel of slices 1, 2   1
``fabC_*``                                      North   Above the queue partition's pins       2,372
``ring_*``, ``rst_n``, ``ring_rst_n``,          East    Anywhere on the edge                   131
``scan_*``, ``test_mode``
==============================================  ======  =====================================  =====

The scan ports of the top's own chains (``scan_in[40]`` to
``scan_in[44]`` and ``scan_out[40]`` to ``scan_out[44]``) are kept to
the part of the east edge beside the station row, through which most
of those chains run. Each ``scan_out`` port of a partition chain comes
to the height of its partition's scan pins, because the pin placer sees
the chain's retiming flop there (section 7).

In run place-1 4,456 ports were placed at their partition pins. The south
edge carried 2,473 pins (2,246 on M5, 226 on M3, ``clk`` on M7), the
north edge 2,372 (all on M5) and the east edge 131 (87 on M4, 44 on
M6). The transmit pins occupy the south edge up to x = 28.97 um. With
the west column at 24 um (run top-2) they occupy it up to x = 36.87 um.

The links' buses cross the die on M6 over the partitions, and global
route puts them as close to the station row as it can, in the strips
of the partitions where their own pins rise on M5. Those strips reached
123% of what the router fills with ease, and the router left 690 to
918 violations there (run top-6 and the trials of run top-7). Global
route capacity is therefore cut by 40% on M6 and 20% on M7 over a
10.8 um strip along each slice's north edge and a 5.4 um strip along
the queue's south edge, which sends the crossings further over the
partitions. On the same placement, what passed 115% fell from 418
tracks to 16, and the top routed with no violation in one call.

5 Power grid
============

The partitions bring M1 and M2 rails and M5 straps, and their power pins
are the M5 straps. The top adds the layers below. M6 and M7 carry no
supply, so that they stay free for the buses and the H-tree.

=====  ===========  ================  ==========================================
Layer  Width        Pitch per net     Use
=====  ===========  ================  ==========================================
M1     0.018 um     Rows              Rails of the top's rows
M2     0.018 um     Rows              Rails, joined to M1
M5     0.12 um      10.8 um           Straps over the top's rows only
M8     0.544 um     3.4 um            Mesh, VDD and VSS 1.7 um apart
M9     3 x 2 um     40 um             Three straps under each bump column
Pads   16 x 16 um   40 um             Bumps on M9, VSS 20 um east of VDD
=====  ===========  ================  ==========================================

The M8 straps are joined by via stacks to the partitions' M5 straps
below them and to the top's M5 straps, which are joined to the rails.
Because the default via arrays of V6 and V8 break spacing rules, the
stacks are cut at a pitch of 0.078 um on V6 and V7 and 0.114 um on V8.
Each stack from M5 to M8 takes an M6 pad as tall as the M8 strap, and
M6 allows at most 0.64 um across its length, so the M8 straps are
0.544 um wide. With 1.6 um straps every stack broke that rule, and its
V7 array reached the ends of its M7 pad (run top-3). The narrow straps
at a third of the pitch keep the M8 cover at 32% and give three times
as many stacks. The first and last rows of the die are removed, because
their rails lie on the die edge where no strap can take a via to them.
The bumps lie on the even rows of a 20 um lattice centred on the die,
VDD on the even columns and VSS on the odd ones, so both rails have a
row 1.5 um from the slices' centre row, where the drop analysis takes
the slices' current in (section 5.1). Run top-7 placed 65 VDD and 70
VSS bumps, where VSS on the odd rows (84 bumps) had its nearest row
18.5 um from the slices' centre row. The top's M5 strap pairs stand
10.8 um apart. A rail of the top's rows then drops under 0.2 mV between
two stacks, and the stacks of the 5.4 um pitch had held 615 of the 918
router violations in the station row (run top-6). ``pdn.tcl`` writes their centres to
``power_sources.toml`` in the stage folder, as the feed points of the
sign-off drop analysis.

Of the 3% static drop, 2.0% is the top's share, against 1.0% inside each
partition. The results of the drop analysis are given in the README for
each run.

5.1 Static drop at the slices
-----------------------------

The sign-off drop analysis gives each partition supply pin one
terminal node, placed at the mean of its pin boxes' centres, and joins
it without resistance to one node per pin box, at the box's centre or
at the grid node nearest to it. The partition's whole current is drawn
from that terminal and divides among the box nodes as the grid's
conductance sets it. A slice pin has 28 straps of three boxes each (the
strap over the slice's full height and a 0.024 um stub at each end), so
its 180.0 mA per rail (126.0 mW at 0.7 V) enters the top at 84 nodes,
at slice y = 0.012, 79.65 and 159.288 um (top y = 6.492, 86.13 and
165.768 um). Every box node of a slice therefore reads the slice's
figure. The table below gives the current that the VSS straps of
u_slice3 take.

=================================  ===========  ============  ===========
Strap position                     Centre node  Both ends     Whole strap
=================================  ===========  ============  ===========
Next to a VSS M9 column            4.5-5.8 mA   4.3-4.9 mA    8.7-10.7 mA
Midway between two columns         1.7-2.1 mA   2.0-2.3 mA    3.8-4.4 mA
Average of 28 straps               3.2 mA       3.2 mA        6.4 mA
=================================  ===========  ============  ===========

The table after the next paragraph splits the drop along the path from
a centre node to its bump, for the strap next to an M9 column, which
takes the most current. The stacks are the only path from a 0.12 um slice
strap to M8 and have one column of 7 cuts (V5 1.69 ohm, V6 and V7 1.17
ohm each). VSS has an M8 strap over the centre row, so its centre
current meets a stack at once but has 18.5 um of M9 to the nearest VSS
bump row. VDD meets the nearest M8 straps 1.6 um away on the 0.12 um
strap (0.463 ohm per square) but has a VDD bump row 1.5 um from the
centre row.

=================================  ========  ========  ========  ========  ========  ========
Segment                            VDD ohm   VDD mA    VDD mV    VSS ohm   VSS mA    VSS mV
=================================  ========  ========  ========  ========  ========  ========
M5 from the centre node to stack   5.15      2.5       13.0      1.20      2.8       3.4
V5 into the stack                  2.1       2.0       4.2       1.49      3.6       5.3
V6 and V7                          2.34      2.0       4.7       2.33      3.6       8.3
M8 and V8 to the M9 straps         0.26      2.0       0.5       0.17      3.6       0.6
M9 to the bump pad                 --        --        0.0       0.70      8.6       6.0
Sum                                                    22.4                          23.6
Analysis (worst slice)                                 22.5                          23.7
=================================  ========  ========  ========  ========  ========  ========

The M5 and V5 resistances are those that the analysis's own nodes
give (V5 and the landing under it are split among several nodes). The
M9 row is one column of three 2 um straps over 10.4 um, whose current
follows from its drop. The stack and the M5 between node and stack hold
22 of the 22.5 mV on VDD and 17 of the 23.7 mV on VSS, and M9 holds the
rest of VSS. The figures are those of the worst slice (u_slice0 on VDD,
u_slice3 on VSS) in run drop-2, read with probes of no power on the
grid and estimated in OpenROAD on the database of run top-6.

The VSS bumps were moved onto the VDD rows, which takes the M9 share
off VSS (estimated 21.2 mV, run drop-2). Pads that widen each slice
strap to 0.312 um under the stacks near the centre row, each a pin box
of its own, were estimated at 9.9 mV and 7.5 mV, but the router's check
counts a strap widened into a pad as a non-rectangular M5 shape, so
they were not kept (run top-7). The stack and the M5 segment of a
0.12 um strap therefore stay the limit of the top's drop at the slices.

6 Clock tree
============

The H-tree runs from the ``clk`` pin north on M7 through the channel
between slices 1 and 2 to a root buffer in the station row. The root
drives three branch buffers, one midway between the taps of slices 0
and 1, one midway between those of slices 2 and 3, and one for the queue
partition. Each branch buffer drives its partitions' ``clk`` pins
directly, along the row and down or up to the pin. Every tap is
therefore three buffer stages from the pin (pin buffer, root and
branch). Tap buffers as a fourth stage would add about 34 ps to every
tap and take the arrivals over the 250 ps budget.

The queue tap lies next to the root, so its branch buffer is moved along
the row until the wire out and back gives that branch the Elmore delay of
a slice branch. Each stage is taken as a driver resistance into a wire
and a load, with the arc delay r (c/2 + C) of *Iterative algorithms for
Steiner trees with Elmore delay* (problem statement), and the offset is
found by bisection. The timer then reports the arrival at each tap with
placement parasitics, with wires estimated on M6 and M7.

A tap arrival means something only with partition views written after
the partition's own clock tree. A view written from the placed
partition puts every clock sink on its ``clk`` pin (2,593 fF on the
slice, 4,207 fF on the queue partition), and the branch buffers then
give arrivals of 3.9 and 5.7 ns. The table below gives the clock script
run outside make on the placed top, with slow views written from the
partitions' clock-stage databases.

========  ===================
Tap       Arrival (ps, SS)
========  ===================
u_slice0  229.46
u_slice1  229.27
u_slice2  232.48
u_slice3  232.29
u_queue   235.35
========  ===================

The spread is 6.09 ps against the 10 ps target, and the largest arrival
is within the 250 ps budget from the clock pin to a tap. The queue
branch buffer was placed 104.1 um from the root. These are estimates
before routing and extraction.

The top's own registers hang from a buffer beside the root, and the
tree builder gives them and the ring clock trees of their own below the
nets that the script names. In that run the 3,733 core clock sinks of
the top got 670 buffers in 7 levels, with a latency of 368 to 432 ps
below that buffer and a skew of 64.5 ps, and the 254 ring clock sinks
got 10 buffers with 2.7 ps of skew. The top's registers are then
clocked up to 638 ps from the pin, which is later than the partition
sinks and is not yet balanced against them.

7 Scan chains
=============

The top's chains are inserted in layout, as in the partitions. After
the floorplan every plain flop of the top (``DFFHQNx1`` to ``x3``) is
rebuilt as the scan flop of the same drive and flavour, with its
``SE`` pin on ``scan_en``. The four flops of the reset synchronizers
have an asynchronous clear, which no scan flop has, and stay plain.
After global placement the scan flops are stitched by location into
the chains of the table below. Flops are sorted by clock, so that no
chain mixes ``clk`` and ``ring_clk``, and then cut into bands from
south to north. Each chain runs west along the lower half of its band
and back east along the upper half, and then takes the flop nearest
each of its ports as its first and last. A chain never ends on a
synchronizer's first stage. The scan flop has only an inverted output,
so each top flop inverts the shifted bit.

Every partition chain ends at a plain top flop ``scan_retime_N``
(``DFFHQx4``, on ``clk``), whose D is the partition's ``scan_out`` pin
and whose Q drives the port ``scan_out[N]``. These flops are held in
the east column and are placed beside their ports. The functional path
to a partition chain's ``scan_out`` port therefore starts next to the
pin, and the path from the partition pin across the die ends at a flop
with a whole period. Each partition chain gains one top flop at its
end, which delays its output by one shift cycle and keeps its polarity.
The scan inputs of the partitions meet their budget without such a
flop (8.98 ps of slack at worst, ``u_slice0/scan_in[6]``), so they are
left as direct wires.

The table below gives the chain map of the top with the counts of run
place-2.

==========  =========  ==================================================
Chains      Clock      Contents
==========  =========  ==================================================
0 to 7      clk        Slice 0, then ``scan_retime_0`` to ``_7``
8 to 15     clk        Slice 1, then ``scan_retime_8`` to ``_15``
16 to 23    clk        Slice 2, then ``scan_retime_16`` to ``_23``
24 to 31    clk        Slice 3, then ``scan_retime_24`` to ``_31``
32 to 39    clk        Queue partition, then ``scan_retime_32`` to ``_39``
40 to 43    clk        The top's 3,731 ``clk`` scan flops, 932 or 933 each
44          ring_clk   The top's 252 ``ring_clk`` scan flops
==========  =========  ==================================================

8 Netlist and placement
=======================

The top is synthesized from its own RTL with the five partitions as
boxes given by their slow timing views, and with every register kept as
written, so that the copies of the reset distribution and of the
stations stay. On the partition views of run place-2 the netlist holds
10,780 cells, of which 3,987 are registers and 5 are the partitions.
Layout adds the 40 retiming flops.

The table below gives ``make place-rxdl`` at the slow corner, timed with
the partition views of each run and ideal clocks, before (run place-1)
and after (run place-2) the scan insertion and the station windows.

=================================  ===============  ===============
Quantity                           place-1          place-2
=================================  ===============  ===============
Placed cells                       30,797           32,098
Taps among them                    8,261            8,261
Cell area, taps included           3,153.5 um2      3,543.7 um2
Free area outside the partitions   28,971 um2       28,835 um2
Utilization of the free area       10.9%            12.3%
Worst setup slack                  -88.35 ps        -100.74 ps
Total negative setup slack         -651.45 ps       -100.74 ps
Failing endpoints                  17               1
=================================  ===============  ===============

In run place-1, sixteen of the failing endpoints were the scan outputs
of slices 0 and 1, which under the fabric's 390 ps output budget had
299 ps from the clock for a slice's 137 ps to its pin and more than
400 um of wire. The other was ``u_slice3/qs_grant[2]``, 19.66 ps short on
the hop from its ``qs`` station. In run place-2 the
worst scan output has 120.91 ps of slack (``scan_out[2]``), the worst
path into a retiming flop 157.19 ps (``scan_retime_0``) and the worst
``qs`` hop 88.73 ps (``u_slice3/qs_grant[0]``).

The one failing endpoint of run place-2 is ``fab2_parity[33]``. Its path
is the queue partition's own 399.2 ps from its clock to that pin, which
the partition's timing view of run place-2 gives and which the top
cannot shorten. The next worst endpoint has 7.92 ps of slack
(``u_queue/sq1_data[397]``). Hold is not judged before the tree is
built.

9 Floorplan check
=================

``scripts/check_floorplan.py`` holds each placed level and its flow
settings to the rules in the table below. It exits with 1 on a broken
rule and with 2 when a file is missing or a line cannot be parsed.

=========================  ============================================
Rule                       Limit
=========================  ============================================
Partition utilization      60% to 70% of the core in the placed DEF
Slice channels             Wider than 0 and at most 12 um
Keep-outs                  No row within 0.5 um of a macro unless a
                           blockage or halo covers it
Pin sides                  By prefix for each level, ``pcsN_*`` under
                           slice N, fabric pins in lane order
Macro orientation          R0 or MY, each MY macro with an R0 partner
                           to its east, at most one left over
Routing layers             Pins and settings up to M5 in partitions and
                           M7 at the top, supply pins up to M9
Aspect ratio               1.8 to 2.2
=========================  ============================================

The partitions are sized at 63% when floorplanned. The placed DEF adds
taps and repair buffers, and the outline is rounded to whole rows and
sites, so the check accepts 3 points below and 7 points above the plan.
The failing case in ``tests/cases/floorplan_bad*.def`` breaks each rule
but the keep-outs of the slice, and ``make check-floorplan-bad`` passes
only when every one of those rules fails with exit code 1. On the placed
top and both placed partitions every rule passes (15 of 15), with the
partitions at 66.5% (slice) and 66.4% (queue).
