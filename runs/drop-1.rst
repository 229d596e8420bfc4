.. ----------------------------------------------------------------------
.. drop-1.rst
.. Where the top's static drop lies
.. ----------------------------------------------------------------------

========================================
drop-1: where the top's static drop lies
========================================

1 Model
=======

The sign-off drop analysis of run top-4 read 28.1 mV on VDD and
28.2 mV on VSS at the slices, against the top's share of 14.0 mV. The
analysis runs in OpenROAD (version 26Q2). Its script, its per-layer
resistances and its instance powers, read from the run's own folder,
were run again in that OpenROAD on the database that sign-off wrote,
and gave the same 28.1 mV. The layout tool's own analysis on the same
grid and powers gave 9.2 mV at the slices and 12.0 mV at its worst
node, so the grid estimates of run top-4, which used it, understate
the drop.

The analysis gives a partition its whole power (126.6 mW for a slice,
412.6 mW for the queue) and takes that current in at one node on each
of its M5 power straps, the node level with the partition's centre
(y = 86.13 um for the slices). Each slice strap of 0.12 um carries
about 5.7 mA from that node to the nearest via stacks, and the top's
M8 straps beside the slices' centre row carry the current of all the
slice's straps towards the M9 straps. The figures in this record were
made with ``scripts/drop_estimate.tcl``, which repeats that analysis
in OpenROAD on the database of run top-4 and can draw the grid again
for each variant. The grid variants differ from the
built grid in the top's own rows, where pdngen could not place some
rail vias through the routed wires, so only the partitions' nodes are
compared. They are estimates.

2 Contributions
===============

Each layer's resistance was set to nothing in turn. The table below
gives the drop at the worst slice node.

======================================  ==========  ==========
Resistance removed                      VDD (mV)    VSS (mV)
======================================  ==========  ==========
None (run top-4 as built)               28.1        28.2
M5                                      2.3         2.0
V5, V6 and V7 (the M5 to M8 stacks)     5.9         16.4
M8                                      21.1        16.7
M9                                      27.4        22.5
======================================  ==========  ==========

The drop is set by how much current each slice strap brings to how
few stacks near the slices' centre row. Without M5 resistance the
current spreads along the whole strap to every stack it crosses.

3 Variants
==========

The top's grid was varied alone, and with the slices' straps varied
by adding pins to the slice's view or by scaling the M5 resistance
(which lowers the queue's straps too). The table gives the worst of
the four slices. The
top variants keep the M8 straps 0.544 um wide. The lattice shift sets
the bump rows 10 um above and below the slices' centre row, where run
top-4 had a VDD row 1.4 um from it and the VSS rows 20 um away.

=====================================================  ==========  ==========
Variant                                                VDD (mV)    VSS (mV)
=====================================================  ==========  ==========
Five M9 straps under each bump column, not three       28.5        27.3
M8 pitch 2.4 um, not 3.4                               17.5        29.3
M8 pitch 2.4 um and the lattice shift                  18.4        26.0
The same, slice straps 0.12 um every 2.7 um            11.2        15.5
The same, slice straps 0.216 um every 2.7 um           8.9         11.3
The same, slice straps 0.12 um every 1.8 um            8.5         11.6
The same, slice straps 0.504 um every 5.4 um           10.2        11.9
=====================================================  ==========  ==========

No variant of the top's grid alone comes near 14 mV. The queue's nodes
stayed between 4.9 and 11.3 mV in every variant with M8 at 2.4 um.

4 Slice builds
==============

The slice was built again to global routing with three of the strap
variants. Each failed global routing with overflow, and the slice's
grid was returned to 0.12 um every 5.4 um. The slice as committed was
built again in the same way as a check, and routed with no overflow
and the same demand as before, so the overflow comes from the straps.

===================================  ==========  =========  =============================
Slice straps                         M3 tracks   Demand     Global route
===================================  ==========  =========  =============================
0.12 um every 5.4 um (committed)     756,372     1,052,085  no overflow
0.12 um every 1.8 um                 699,458     1,157,254  67 edges short, 44% of the
                                                            die over what detailed
                                                            routing can fill
0.216 um every 2.7 um                674,383     1,138,685  121 edges short, 40%
0.504 um every 5.4 um, rail vias     736,659     1,182,071  overflow, 46%
of three columns
===================================  ==========  =========  =============================

The wider straps and the extra via stacks take M3, M4 and M5 tracks
that the slice's routes need near its register files, and demand rose
on every layer, M2 included, although placement wire length of the
last build was within 1% of the committed one.

5 Still open
============

The top's drop and the slice's own drop (1.30%, worst at a register
file's supply pin) both need a slice grid that brings current to more
points or through wider straps without taking the tracks that the
register files' pins need, such as straps over the register files
that are joined to the rails only outside the pin columns. None was
built in this run. The top and the slice keep their grids of run
top-4.
