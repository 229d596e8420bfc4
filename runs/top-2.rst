.. ----------------------------------------------------------------------
.. top-2.rst
.. Top clock clusters, station placement and scan order
.. ----------------------------------------------------------------------

=========================================================
top-2: the top closes its global route within the floor
=========================================================

1 Starting point
================

Run top-1 stopped at the top's first global route with 99 overflowing
edges at the transmit pins, and its own registers were clocked up to
754 ps at global route against about 555 ps for the partitions'
registers. The station to queue hop missed by up to 309 ps.

All trials below start from the partitions of this session's rebuild
(run route-2) and stop at global route, where each was judged. Slacks
are at the slow corner on global-route parasitics.

2 Trials
========

The table gives each trial in order, with the change that it made.

====  ==========================================================  =========  ===========  =========  ========
Step  Change                                                      WNS (ps)   TNS (ps)     Hold (ps)  Overflow
====  ==========================================================  =========  ===========  =========  ========
a     West column 24 um, one tree for each half of the top        -327.1     -88,228      -130.5     none
b     Twelve register clusters, a tree builder's tree each        -185.3     -33,950      -88.6      2 edges
c     Scripted leaves of 24, delay ahead of each cluster buffer   -178.2     -46,254      -86.2      none
d     sq stations moved under their queue pins after placement    -214.3     -11,245      -92.7      none
e     The same at the top of the row, gates into the row fence    stopped    -            -          1,086
f     Moved across only, at the placer's height                   -261.4     -1,942       -71.4      none
g     Transmit registers above the south margin, chain ends       -128.8     -417         -          none
      beside their ports
h     Flops dealt to the chains in turn, leaves of 16             -155.5     -4,166       -93.5      2 edges
i     Chains out and back, both ends at the east edge             -52.4      -644         -95.4      none
j     Clusters balanced again on the global routes                -34.9      -97          -80.4      none
====  ==========================================================  =========  ===========  =========  ========

3 Causes and fixes
==================

Clock. The tree builder, given all the top's registers of one half of
the die from one buffer, built ten levels and 400 ps below the branch
point, and its clusters of one span of the station row still five
levels and 270 ps. The registers now hang from a scripted two-level
tree. Each of twelve clusters (the west column, seven 80 um spans of
the station row and four spans of the east column) has a BUFx16f at its
centre, fed from a buffer beside the H-tree's branch buffer on its side,
and leaf buffers of up to 16 registers in order along the cluster.
Delay buffers ahead of each cluster buffer bring the cluster's register
mean to the tap arrival plus the partitions' insertion target of
320 ps. The clock stage balances on placement estimates, and the
global-route stage balances again on the routes, which put taps and
clusters about 70 ps later. At step c a delay buffer driving the whole
cluster net had added 50 ps at a time.

Stations. The sq stations have the short side of the hop budget toward
the queue partition (150 ps), and the queue takes every link's bus
across all nine lanes, so a station above its own slice lay up to
335 um from its queue pin. Each sq station register and the inverter
behind it are traced on the netlist before placement and moved under
their queue pin once the placer has spread the rest. Traced after
placement, 231 of them had passed through buffers of the timing-driven
placer and stayed behind (step c). Stacked at the top of the row they
overflowed 1,086 edges (step e), so they keep the placer's height. The
inverters between the stations and the queue pins joined no fence and
had been placed in the north margin, 70 um beyond their pins; they now
join the station row.

Transmit pins. The wider west column gives the 388 transmit pins 36.9 um
of the south edge, and the overflow at the corner is gone. The transmit
registers had been packed into the pins' own gcells, whose nets then
detoured to 39 fF at global route (624 ps of slew); they now stay above
the south margin.

Scan. A chain cut from one stretch of the die ended up to 400 um from
its scan_out port at the east edge (step g). The top's flops are now
ordered along the die (west column, station row, east column), dealt to
the four chains in turn, and each chain runs out west on every other
flop and back east on the rest. Any hop over 40 um gets a buffer beside
its driving flop, so that no functional net carries a long scan wire.

4 Routing and change-order round
================================

The first detailed route of the top ended each router call with
605,078 markers although its iterations had reached 2. The router's
check at the end of a call, and a check of the power grid stage alone,
counted the M6 and M7 pieces that split cuts had left in the via stacks
from M5 to M8, 32 nm wide and 8 nm apart (241,967 end-of-line keep-out,
241,967 spacing and 120,982 end-of-line spacing markers), 149 bump pins
with no metal under them, and 8 shorts where transmit pins met the via
stacks of the M5 strap pairs at the bottom rail. The stacks now take a
fixed cut pitch of 0.078 um, every bump is a 16 um M9 pad under its pin,
and the transmit pins keep off the strap pairs. The power grid stage
then checks with no marker.

The timing of the route stage read -75.8 ps and -121,535 ps of total
negative slack, with no wire on any net: the extraction reaches timing
only through a written and read SPEF. The change-order round of the top
now reads its SPEF back at both corners, and on it the routed top
stood at -4.9 ps setup and -37.4 ps hold. With the partitions' repair
(slew and capacitance with margins, setup and hold) the round touched
12,110 nets and left 13,000 router markers in the middle of the
station row after seven calls; repairing hold alone touched 5,811 nets
and routed clean in one call.

.. code-block:: text

   eco_before: worst slack -4.9 ps, total negative slack -13.5 ps, worst hold slack -37.4 ps
   eco: 5811 nets of new, resized or moved cells
   route: call 1 leaves 0 violations
   eco: worst slack -4.9 ps, total negative slack -13.6 ps, worst hold slack 2.6 ps

The final database of that run had no router violation, -5.1 ps setup
and +2.6 ps hold on its extraction. Its first sign-off run stopped the
netlist reader on a cell and a net of one name (the scan hop buffers),
and the next found two drivers on every ``scan_out`` port, where the
partition chains' old port nets and the top chains' tie buffers kept
the port's name, and one repair buffer left across the west column's
edge. All three are fixed in the scripts, and the top was laid out
again from its floorplan.

5 Final top and sign-off
========================

The top laid out again with those fixes routed to 191 router markers
after four calls, and its change-order round, which repaired 1,419 hold
endpoints and touched 8,104 nets, routed clean in three. The final
database has no router violation, -26.8 ps setup at the fabric outputs
and +8.0 ps hold on the flow's extraction. Its layout stream holds the
partitions' layouts.

The sign-off command ran whole on it. The items that it had reported
when this record was written are given below. Its DRC, which the
command runs in 292 windows of the merged layout, and its mutant and
record checks had not reported, and the run was ended with the
session.

.. code-block:: text

   PASS  size, structure, design, equiv, rtl, bench, grid, parasitics, slack (42 of 42), corners, routing,
         power, coverage, macros, gatesim, exceptions, constrained, sdc, lvs
   FAIL  placement    fail legal: check_placement: region placement (1): rebuffer30
   FAIL  crossings    fail unlisted/func: 81 crossings with no [[crossing]] entry
   FAIL  electrical   fail slew/func/SS: 50 pins over; worst rebuffer68/A 0.9945 ns (at most 0.32)
                      fail port_buffers: 52 ports meet logic with no buffer or pad between
   FAIL  ir           fail drop/VDD: 4.1663 % (at most 2), 29.2 mV at hold19968 (314.253, 255.15)
   FAIL  clocks       fail slew/func/TT: 102.04 ps (at most 60), u_reset_ctrl.core_rst_leaf[9]$_DFF_P_/CLK; 10 of 4022 pins over

The crossings are now listed with their schemes and reasons, and a run
of that check alone on the same layout passes (7 of 7 items). The
region failure comes from the west column's fence, which runs the full
height of the die and overlaps the first box of the station row's
fence; the fix, starting the station row at the west column's edge, was
not made in this run.

6 Flat timing and clock figures
===============================

Flat timing read the three levels' final netlists from sign-off with
its SS and FF parasitics (``make flat-timing``), and the clock figures
the same at SS (``make check-clock``).

=======  ======  ==========  ===========  =========  ==========  ===========
Mode     Corner  Setup WNS   Setup TNS    Hold WNS   Hold TNS    Unannotated
=======  ======  ==========  ===========  =========  ==========  ===========
func     slow    -156.6 ps   -217,011 ps  -23.6 ps   -575 ps     58
shift    slow    +4,821 ps   0            -23.6 ps   -575 ps     58
func     fast    +51.7 ps    0            -33.0 ps   -4,968 ps   58
shift    fast    +5,353 ps   0            -33.0 ps   -4,968 ps   58
=======  ======  ==========  ===========  =========  ==========  ===========

The worst setup paths end at the fabric outputs, which leave the queue
partition through chains of hold buffers that the top's repair added
against the partition's fast view; on the flat netlists those buffers
cost the paths their setup. The worst hold paths end at the partitions'
``scan_out`` ports. 58 drivers inside the queue partition, its input
and output buffers among them, have no parasitics in its sign-off SPEF.

===========================  ==========  ======
Clock figure                 Measured    Limit
===========================  ==========  ======
Insertion delay, late        643.0 ps    650 ps
Tap window                   9.0 ps      10 ps
Skew in the queue partition  58.5 ps     60 ps
Skew in each slice           81.9 ps     60 ps
Skew across the design       123.5 ps    120 ps
===========================  ==========  ======

The slices' skew includes their register files, two of which are
clocked about 60 ps ahead of the register mean. Across the design the
top's registers arrive from 475.8 ps and the queue partition's up to
599.3 ps.

7 Remaining misses at global route
==================================

.. code-block:: text

   u_slice0/scan_in[4] (rxdl_slice)     1016.49 1051.43  -34.94 (VIOLATED)
   u_slice0/scan_in[3] (rxdl_slice)     1032.69 1059.93  -27.24 (VIOLATED)
   u_queue/sq2_slot_valid[2] (rxdl_queue)  913.16  921.46   -8.31 (VIOLATED)

The partitions' scan inputs come from ports at the east edge, 400 um
from slice 0, with 250 ps of the functional port budget spent before
the pin. The worst hold misses are the top chains' scan inputs, whose
ports the repair did not buffer, and are left to the change-order round
on the routed top.
