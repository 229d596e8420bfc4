.. ----------------------------------------------------------------------
.. groute-1.rst
.. First global routes of both partitions
.. ----------------------------------------------------------------------

======================
groute-1: global route
======================

1 Result
========

Both partitions were routed globally on M2 to M5 from the clock-3
databases. The slice stopped with overflow, and the queue partition
routed without overflow but stopped at the slack floor of 15 ps, so
neither went on to detailed routing.

.. code-block:: text

   rxdl_slice  [INFO GRT-9011] Tightest area (39.9, 77.5) (42.2, 79.8) um: 156% of what detailed routing can fill; 19.4% of the die is above 100%.
   rxdl_slice  [ERROR GRT-0116] Global routing finished with congestion.
   rxdl_queue  groute_before: worst slack -164.8 ps, total negative slack -30347.4 ps
   rxdl_queue  groute: worst slack -62.6 ps, total negative slack -7905.0 ps

2 Diagnosis
===========

In the slice, 195 congestion markers lie at x = 30 to 45 um and y = 50
to 80 um, in and beside the 6.48 um pin channel between hold buffer
macros 2 and 3, and fewer in the other channels. The macros close M1
to M4 and the partition has no M6, so over the row no horizontal layer
is free, and every wire of the channel must leave it north or south on
M3 or M5 while cells placed in the channel need their own tracks.

In the queue partition the worst paths end at the gate enables of lane
0 (g_lane[0] output and entry gates, -62.6 to -46 ps) and at the
credit counters of class_ctrl (freed_count and pool, -56 to -46 ps).
Lane 0 lies at the west end, farthest from class_ctrl in the middle,
so these are long control wires that the placement estimate did not
price, and the gates there are clocked up to 85 ps before the register
leaves.

3 Fix
=====

Partial placement blockages of 40% over the slice's pin channels were
tried next. Legal placement then failed on 972 row end cells
(DPL-0004, placed in rows check failed, on PHY_EDGE_ROW cells), so the
change was taken back before global route and the slice is open. The
remaining ways are wider pin channels, which widen the slice outline
that the top floorplan assumes, or hard blockages over the channels
beyond the macro pins. The queue partition needs its lane 0 gate
enables copied nearer to the lane, or its gates fed later, and this
was not tried.
