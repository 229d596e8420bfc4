.. ----------------------------------------------------------------------
.. route-3.rst
.. Partitions rebuilt with their routed wires in timing
.. ----------------------------------------------------------------------

==================================================
route-3: partitions rebuilt with wires in timing
==================================================

1 Cause
=======

Flat timing of run top-2 read the queue partition's clock-to-output at
the fabric outputs as 371 ps of clock insertion, 97 ps of clock to
output and 57 ps of wire, where the queue's timing view gave 337 ps for
the whole arc at the slow corner. The layout tool's extraction reaches
timing only through a written and read SPEF (LPN-0014), so every
partition stage after routing had timed without wires: the route and
change-order reports, the change-order round's repair and the timing
views. A probe on the final queue read its output register's clock at
240.6 ps without wires and 354.3 ps with them, and its worst hold slack
at -33.7 ps against +11.2 ps.

The top had repaired hold at the fabric outputs against those views.
Five buffers at each output cost 226 ps, which flat timing then read as
a setup miss of 156.6 ps.

Two more faults came up on the way. Two of the slice's nine register
files were clocked about 60 ps ahead of the register mean, because no
nearby clock net arrived late enough, and the slice's skew over all
sinks was 84.3 ps. The scan chains stitched again after the clock tree
left each chain's port buffers and a few inverters of earlier repairs
driving nothing, 58 drivers in all, which flat timing counted as
drivers with no parasitics.

2 Fix
=====

- The tools folder's extraction hands its result to timing at once
  (``-for_timing``). The hand-off SPEF is written from a second, full
  extraction that keeps coupling capacitances.
- The partition clock stage puts delay buffers ahead of a register
  file's own clock buffer until the file leads the register mean by at
  most 30 ps.
- The change-order round removes buffers and inverters that drive
  nothing, up their inputs, and buffers any input port that meets logic
  bare. Its hold margin is 8 ps, since it now reads the extracted wires.

A first rebuild also kept the port buffers at the ends of the
restitched chains. Its slightly changed netlist routed the slice with
1,139 violations and, in a second try, the queue with 994 after 16
router calls, both in spots that global routing had rated above 135%.
That change was taken back, and the chain ends are mended by the
change-order round instead.

3 Results
=========

The table gives the flow's own figures of the final partitions, on the
extracted wires at the slow corner for setup and at both corners for
hold. The clock figures are midpoints of early and late arrival at the
slow corner. The route-2 figures of the clock had been read without
wires.

=================================  ============  ============  ============  ============
Figure                             slice         slice         queue         queue
                                   route-2       route-3       route-2       route-3
=================================  ============  ============  ============  ============
Router violations                  0             0             0             0
Setup slack                        -4.1 ps       -0.1 ps       +1.9 ps       +2.5 ps
Hold slack                         +1.4 ps       +12.3 ps      +11.2 ps      +11.2 ps
Skew over all sinks                84.3 ps       36.2 ps       not read      62.4 ps
Register file lead on mean         59.7 ps       8.7 ps        not read      21.7 ps
Hold buffers, share of cell area   not read      3.32%         not read      8.16%
Cells that drove nothing removed   -             24            -             36
=================================  ============  ============  ============  ============

The slice's clock stage put three delay buffers ahead of its register
files. The queue's change-order round still added 1,689 hold buffers at
ends that met hold narrowly, which the layout tool's hold repair pads
on its own (RSZ-9495), and its registers spread over 52.6 ps, so its
skew over all sinks is 62.4 ps against the 60 ps limit. The timing
view of the queue now gives 536.8 ps from its clock pin to
``fab1_data[73]`` at the slow corner, against 336.9 ps before, and the
top needs no hold buffer at the fabric outputs.

4 Not done
==========

The queue's register spread and its hold padding were not worked on in
this run. The sign-off runs of both partitions are recorded in run
signoff-3.
