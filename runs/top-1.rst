.. ----------------------------------------------------------------------
.. top-1.rst
.. First top run on the routed partitions' views
.. ----------------------------------------------------------------------

==================================
top-1: top on the routed partitions
==================================

1 Result
========

The top was synthesized, placed and given its H-tree on the timing views
and abstracts written from the partitions' final databases, and stopped
at its first global route.

.. code-block:: text

   floorplan: die 545.346 x 252.990 um, aspect 2.16
   clock: tap spread 6.38 ps
   Total         11646436       2088398           17.93%             3 /  3 / 99
   [INFO GRT-9011] Tightest area (23.9, 0.0) (26.2, 2.3) um: 157% of what detailed routing can fill
   [ERROR GRT-0116] Global routing finished with congestion.

The five tap arrivals at the slow corner on placement parasitics are
231.25, 231.06, 234.59, 234.29 and 237.45 ps (slices 0 to 3, queue).

2 Diagnosis
===========

The overflow lies in the south-west corner, where the 388 transmit pins
share 24.8 um of the south edge below the west column and the first PCS
pins of slice 0. Their pins were moved onto M3, M5 and M7, which an
earlier trial on the partitions' clock-stage views had shown to halve
the overflow at the first route, but the repair after the tree then
added buffers there and the route overflowed again.

A trial run of the global-route stage, with the congestion left in,
showed the larger fault behind it. The top's own registers hang from
one buffer beside the root and reach up to 625 ps at placement and
754 ps on global routes, while the partitions' clock pins are at about
235 ps and their registers about 320 ps behind them. The station to
queue hop then misses by up to 309 ps (``u_queue/sq3_data[121]``), and
the transmit outputs by up to 256 ps with 42 to 50 fF wires to the
corner. The top's registers must be hung from the H-tree at the
partitions' register arrival, and the transmit pins need a wider stretch
of the south edge.

3 Not done
==========

The top has no detailed route, GDS or sign-off run, and flat timing and
the clock figures on the routed top were not run. CI takes the top
through its clock tree stage only.
