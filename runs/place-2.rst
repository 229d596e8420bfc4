.. ----------------------------------------------------------------------
.. place-2.rst
.. Top placement with its scan chains and retiming flops
.. ----------------------------------------------------------------------

==================================================
place-2: top scan chains and the scan output paths
==================================================

1 Cause and fix
===============

In run place-1 the top missed by 88.4 ps on ``scan_out[0..15]``. The
functional 390 ps output budget holds for every port, and the last
flop of each chain of slices 0 and 1 lay over 400 um from the east
edge. Each partition chain now ends at a retiming flop of the top,
placed in the east column beside its ``scan_out`` pin, so the output
path starts next to the pin. The top's own flops were swapped to scan
flops and stitched into four ``clk`` chains and one ``ring_clk`` chain.
The ``qs`` station of each link now sits in a window of the station
row straight above its slice's grant pins, and cells that the
legalizer had pushed out of the fenced station row are held in it.

2 Before and after
==================

The table below compares the two runs at the slow corner, on ideal
clocks at the top.

=============================  ===========  ===========
Figure                         place-1      place-2
=============================  ===========  ===========
WNS                            -88.4 ps     -100.7 ps
TNS                            -651.5 ps    -100.7 ps
Failing endpoints              17           1
Worst ``scan_out`` path        -88.4 ps     +120.9 ps
``u_slice3/qs_grant``          -19.7 ps     +88.7 ps
Next worst endpoint            -            +7.9 ps
=============================  ===========  ===========

3 Remaining miss
================

The one failing endpoint is ``fab2_parity[33]``. Between the runs the
partition views moved from the placed partitions to their clock-tree
stage, so the queue's timing view now carries its clock insertion
(about 350 ps) inside the clock-to-output arc, 399.2 ps in all, while
the top is timed on an ideal clock. The port budget counts from the
mean clock arrival at the port registers, which the top sees only once
its H-tree is built and propagated. The miss is therefore judged after
the top's clock stage, which has not been run on these views. No
constraint was changed and no exception was added.

Hold on the shift paths, a chain flush simulation and the crossing
check on the stitched netlist were not run.
