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

4 Remaining misses at global route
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
