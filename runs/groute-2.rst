.. ----------------------------------------------------------------------
.. groute-2.rst
.. Partition global routes after the channel and reset fixes
.. ----------------------------------------------------------------------

=====================================
groute-2: both partitions route globally
=====================================

1 Cause and fix
===============

Run groute-1 left the slice with 276 overflowing gcell edges in the
register file pin channels and the queue partition at -62.6 ps. Counting
the cells of the slice's channels showed about 940 cells in each
6.48 um channel, a density near 78%, so the channels carried logic that
took the vertical tracks the macro pins need to leave the row. A hard
keep-out now covers the middle of every pin channel and leaves a 1.08 um
strip beside each pin edge for tie cells and hold buffers.

The queue's worst path ran from its ``rst`` pin on the east edge to the
clock gate enables of lane 0, 500 um away, within a cycle. The last of
the three reset stages moved from the top into the partitions, one
register per lane and class port in the queue, so that every level
still leaves reset on the same edge. The one-drive full adder left
synthesis, because its sum output chained the credit counters. The
slice's end-mark count was taken off the compaction chain, and its word
and class output queue registers were gated by lane, since one gate for
576 flops put their branch 50 to 80 ps behind the other registers.

Two faults of the flow were found on the way. Six of the slice's nine
register files had been hung on leaves of gated branches (the
equivalence proof of the clock stage failed on it), and register file
origins were off the M4 track grid.

2 Before and after
==================

The table compares global routes at the slow corner.

=============================  ==============  ==============
Figure                         groute-1        groute-2
=============================  ==============  ==============
Slice overflow                 276 edges       none
Slice worst slack              not reached     -2.9 ps
Queue worst slack              -62.6 ps        +3.4 ps
Queue register file lead       55.9 ps         18.6 ps
Queue skew over all sinks      77.9 ps         37.2 ps
=============================  ==============  ==============

The slice's worst global-route paths were its port registers, whose
clocks global-route estimates put later than the clock stage did (a
register window of 46.1 ps against 23.7 ps on the same tree). The floor
for starting detailed routing was raised from 15 to 35 ps, 5% of the
period, and the remaining misses were left to the extracted timing of
the routed layout.
