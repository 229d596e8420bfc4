.. ----------------------------------------------------------------------
.. drop-2.rst
.. The top's drop at the slices, by segment, and its fix
.. ----------------------------------------------------------------------

===========================================================
drop-2: the top's drop at the slices, by segment, and a fix
===========================================================

1 Reproduction
==============

Run top-6 read 3.21% on VDD (22.5 mV, u_slice0) and 3.39% on VSS
(23.7 mV, u_slice3) in the sign-off drop analysis, against the top's
share of 14.0 mV. ``scripts/drop_estimate.tcl`` was run in OpenROAD on
the database that sign-off wrote for that analysis, with its instance
powers and with the partition powers that the analysis used (126.0 mW
for each slice and 412.6 mW for the queue, 955 mW in all). It read
22.5 mV and 23.7 mV at the same slices, as the analysis did. With the
slices at 126.6 mW it reads 22.6 mV and 23.8 mV. Every figure below is
an estimate of this run, on that database, at the partitions' nodes.

2 How the analysis feeds a partition
=====================================

The voltage file places a partition's supply pin at the mean of its
pin boxes' centres (472.360, 86.130 um for the VSS pin of u_slice3),
and the current file shows the partition's current entering the grid
at exactly one node per pin box: the box's centre, or the grid node
nearest to it. The slice's VSS pin has 84 boxes (28 straps, each as
the full strap and a 0.024 um stub at either end), and the currents
at those 84 nodes add up to 180.0 mA, the slice's current. They are not
equal: straps next to a VSS M9 column take up to 10.7 mA and straps
midway between two columns 3.8 mA. Probes of no power at five box nodes
on two straps read within 6 uV of the pin's own figure, so the pin is one
terminal joined without resistance to every box node, and the current
divides as the grid's conductance sets it. The full derivation is in
the power grid section of the floorplan document.

Along the path of the strap next to an M9 column, VDD loses 13.0 mV in
the 1.3 um of 0.12 um strap between the centre node and the nearest
VDD M8 strap, 8.9 mV in the stack (one column of 7 cuts) and 0.5 mV in
M8. VSS has its M8 strap over the centre row and loses 3.4 mV on M5,
13.7 mV in the stack, 0.6 mV in M8 and 6.0 mV in the 10.4 um of M9 to
the nearest VSS bump row. Run drop-1 had read one node per strap at
the centre row, which was the centre box's node. The two end stubs
carry half of the slice's current.

3 Variants
==========

Each variant edits the grid as built (bumps, M8 straps, stacks and
slice pin boxes) rather than drawing it again, since a grid drawn again
reads 1.3 mV more at the slices on VDD and 4.2 mV less at the queue on
VSS than the grid as built. The table gives the worst slice and the queue.

==========================================================  ======  ======  ======  ======
Variant (estimate settings)                                 Slices  Slices  Queue   Queue
                                                            VDD mV  VSS mV  VDD mV  VSS mV
==========================================================  ======  ======  ======  ======
As built (none)                                             22.5    23.7    14.1    14.2
V6 and V7 with 3 columns on the slices                      --      21.5    --      14.2
(``STACK_COLUMNS=3``)
VSS bumps on the VDD rows (``BUMP_ROWS=shared``)            --      21.2    --      12.5
A VSS and VDD pair of 0.496 um M8 straps over each          21.0    21.1    14.3    14.2
current row of the slices (``ENTRY_ROWS``)
The three above together                                    18.3    15.0    14.3    12.5
Slice pads of 0.276 um under the stacks within 4 um of the  9.2     14.7    14.1    14.2
centre row, with 3 V6 and V7 columns
The same with the VSS bumps on the VDD rows                 --      7.5     --      12.5
Pads of 0.312 um, pdngen's stacks, VSS bumps on the VDD     9.9     7.5     10.9    13.8
rows, an M8 pair over the queue's centre row
The same, pads as top metal without pin boxes               --      14.7    --      13.8
Pads of 0.312 um, pdngen's stacks, VSS bumps on the VDD     9.9     7.5     14.3    12.5
rows, no M8 pair
The same with 0.312 um pads on the queue's straps within    9.9     7.5     5.5     4.9
4 um of its centre row (``QUEUE_PAD_BAND=4``)
The same within 8 um of the queue's centre row              9.9     7.5     3.7     3.6
(``QUEUE_PAD_BAND=8``)
==========================================================  ======  ======  ======  ======

The top's grid alone came to 18.3 mV on VDD and 15.0 mV on VSS. The stack columns and
the pair cut the stack and M5 shares, but every centre node still
feeds through one stack of one V5 column, and the end stubs stay where
they are. Pads on the slice's straps under the stacks near the centre
row are pin boxes of their own, so the analysis puts a current node on
each, inside a stack of three columns. The row of pads as top metal
shows how the gain splits. Drawn as the top's metal without pin
boxes, the pads' extra cuts alone give 14.7 mV, and the nodes that
the pin boxes add take it to 7.5 mV. The pads are metal of the slice's own straps, joined to the
strap along their whole height, so the current that the analysis
takes in at a pad does flow there. Without those nodes the best design
reads 14.7 mV (2.10%) on VSS and misses the share, limited by the
single V5 column of every stack away from the pads and by the end
stubs, whose current still reaches M8 through the 0.12 um strap.

The M8 pair is custom geometry that pdngen cannot draw, so the last
three rows replace it by pads on the queue's own straps
(``QUEUE_PAD_WIDTH=0.312``), drawn as the slice pads are. The queue
is placed at y = 181.44 um and its centre row is at y = 215.19 um. The
table below gives the pad rows in the queue's coordinates. The slices
read the same with and without the queue pads, to within 1 uV.

==========  ====================  ====================  ====
Band        VDD pad rows (um)     VSS pad rows (um)     Pads
==========  ====================  ====================  ====
None        --                    --                    0
4 um        32.06, 35.46          30.36, 33.76, 37.16   960
8 um        28.66, 32.06, 35.46,  26.96, 30.36, 33.76,  1728
            38.86                 37.16, 40.56
==========  ====================  ====================  ====

Each row holds a pad on each of the queue's 192 straps of that net.
Without the queue pads the queue's VDD reads 14.3 mV. The 14.1 mV
that section 4 first gave came from the 0.276 um pads with 3 columns.
The queue pads were estimated without the M8 pair only.

4 Recommendation
================

The design of the second to last row is recommended. Its figures at
every partition are given below.

==========  ========  ========  ========  ========
Partition   VDD mV    VDD %     VSS mV    VSS %
==========  ========  ========  ========  ========
u_slice0    9.8       1.41      6.6       0.95
u_slice1    9.9       1.41      7.1       1.01
u_slice2    9.0       1.29      7.4       1.06
u_slice3    8.8       1.26      7.5       1.08
u_queue     10.9      1.56      13.8      1.97
==========  ========  ========  ========  ========

The slice gets an M5 pad under each of the top's stacks within 4 um of
its centre row (slice y 76.12, 79.52 and 82.92 um on VSS, 77.82 and
81.22 um on VDD), 0.312 um wide (a width of the kit's M5 width table)
and 0.544 um tall, grown away from the strap's partner of the other net
and added to the supply pin as a box of its own. There are 140 pads.
The slice's routed database has a signal M5 shape within 0.024 um of
130 of the 140 pad places, so the slice must be routed again, but the
pads take 1.6% of the M5 track length in the 8 um band. The pads hold
only while the top's M8 straps keep their y, since the slice is placed
at y = 6.48 um. The top's pdngen is expected to draw stacks of 3 by 7 cuts on them,
as the estimate does.

The bumps keep a 40 um grid on each rail, but VSS moves from the odd
columns of the odd rows to the odd columns of the even rows, so both
rails have a row 1.5 um above the slices' centre row. That leaves 65
VDD and 70 VSS bumps (84 VSS before), and the plan's offset of 20 um
between the rails is kept along x only. The queue's VDD reads 14.3 mV
without the M8 pair over its centre row (y = 215.19 um), which replaces
the mesh straps within 0.5 um of it.

5 Open
======

None of this was built. The figures rest on the analysis's model of
the grid, and the queue's VSS keeps only 0.2 mV of margin. The top's
own rows were not judged, since the edits add stacks onto the
partitions' straps only, and the pair removes the stacks of the mesh
straps that it replaces from the top's M5 straps in the channels. DRC
of the 3 column stacks, the pads' spacing to signal wires, the slice's
own drop with the pads and the routing of the slice with the pads are
unchecked. An estimate run takes about 1 minute and 1.6 GB on 2 threads, and
2 to 3 minutes when three run at once.
