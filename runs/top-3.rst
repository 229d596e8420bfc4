.. ----------------------------------------------------------------------
.. top-3.rst
.. Top rebuilt on views with wires, for its sign-off misses
.. ----------------------------------------------------------------------

=================================================
top-3: the top rebuilt on views with wires
=================================================

1 Starting point
================

The routed top of run top-2 passed sign-off's slack on the partitions'
views, but those views had been written with no wires (run route-3),
and flat timing missed setup by 156.6 ps at the fabric outputs. Its
sign-off run failed on placement, slew, port buffers, clock slew and IR
drop, and its DRC had not reported. Each miss was traced before this
run:

- Slew of 0.99 ns at the station registers' scan enable. Held constant
  by case analysis, the scan enable's 3,800 loads had been left on a
  fanout tree with no slew repair (``rebuffer30``, a BUFx3, drove 12
  pins over 500 um).
- 52 input ports with no buffer. The top buffered none of its inputs.
- Clock slew of 102 ps at the reset registers. A leaf cut in one order
  along its cluster took reset registers at the south edge with station
  registers 160 um away.
- Placement. The station row's fence began inside the west column's.
- The drawn 16 um bump pads. The deck's rule M9.W.5 bars M9 wider than
  2 um, so every bump would have failed DRC. The drop of 2.77% on VSS
  in the station row lay in the single 1.6 um M9 strap between its M8
  strap and the bump 20 um away. The drop of 4.17% on VDD lay under the
  chains of hold buffers at the fabric outputs on the north edge.

2 Trials
========

All trials ran on the rebuilt partitions of run route-3 and were judged
at global route, at the slow corner for setup and both corners for hold.

====  ==========================================================  =========  =========  ============
Step  Change                                                      WNS (ps)   Hold (ps)  Hold buffers
====  ==========================================================  =========  =========  ============
a     All fixes of section 1, constraints without case analysis   -49.8      +10.0      7,780
      in the layout (on an earlier rebuild of the partitions)
b     Case analysis kept for timing and lifted for slew repair    -140.5     +10.0      5,092
c     No setup check from the partitions' scan inputs             -1.1       -27.9      5,460
d     Hold buffer cap of 60% of the top's instances               -1.1       +10.2      8,589
====  ==========================================================  =========  =========  ============

Step a timed the scan shift paths at the functional period and routed
with 1,434 violations, all at the station row's M5 strap stacks between
x = 200 and 400 um. Step b showed the cause of the scan-input misses:
the partitions' views keep the setup arcs of their scan inputs although
the scan enable is held at 0, so the top timed chains 0 to 39 from the
east-edge ports to the far slices at 709 ps. Step c stopped hold repair
at its default cap of a fifth of the top's instances, with 2,224 ends
short, nearly all of them the slices' PCS inputs. Those need hold at
the fast corner because the top's reference register arrives a few
picoseconds after the slice's own capture.

3 Routing and change orders
===========================

Step d routed to no violation in seven router calls (504, 217, 112, 29,
29, 5, 0) at -38.2 ps. The change-order stage balanced the register
clusters again on the extracted wires (one delay buffer into ten of
the twelve clusters) and repaired hold. The repair had padded PCS
inputs with up to five buffers where one was needed, so those inputs
missed setup by up to 47 ps. A scripted step now takes hold buffers out
ahead of each setup miss, nearest the end first, while the end keeps
its 10 ps hold margin. It took out 2,078 buffers.

======================  ============  ============
Figure                  top-2 final   top-3 final
======================  ============  ============
Setup slack, flow       -26.8 ps      -11.7 ps
Setup TNS, flow         -13,769 ps    -150.0 ps
Hold slack, flow        +8.0 ps       +9.5 ps
Router violations       0             0
Input port buffers      0             60
======================  ============  ============

The remaining setup misses lie at ``u_slice1/pcs_data``, 10 to 12 ps.

4 Sign-off and further change orders
====================================

The first sign-off run of the final top (the change-order stage as in
section 3) found 629 slew pins, worst 2.61 ns at the station registers'
scan enable, and 1,716 ports with no buffer, the fabric outputs among
them, which had met the queue partition's pins through hold buffers.
Repair had built the scan enable's tree with nets that each ran across
the whole die. The change-order stage now rebuilds the scan enable along
the register clock tree (a buffer beside each leaf, cluster and side
buffer, repeaters every 80 um from the port, one buffer for each ring
clock leaf and each partition pin, 296 buffers in all) and removes the
old tree whole. Ports that meet logic with no buffer get one (28). A
buffer at each fabric output was tried and taken back: it cost those
outputs up to 39.7 ps of setup on a 390 ps output budget.

The last run reports the following lines.

.. code-block:: text

   fail slew/func/SS: 6 pins over; worst rebuffer12297/A 0.3794 ns (at most 0.32)
   fail port_buffers: 1688 ports meet logic with no buffer or pad between: fab0_data[0] ...
   fail setup/func/SS: -0.011819 ns, pcs1_data[481] to u_slice1/pcs_data[481]; 37 of 12629 endpoints miss
   fail hold/func/FF: -0.005808 ns, g_station[1].u_sq_station.data_out[134]$_DFF_P_/QN to u_queue/sq1_data[134]
   fail drop/VDD: 7.4983 % (at most 2), 52.5 mV at hold33807 (313.335, 255.15)
   fail drop/VSS: 6.7249 % (at most 2), 47.1 mV at u_slice3 (471.828, 86.13)

The same run gave the top's first whole DRC result, 292 of its 1,456
windows, with LVS, equivalence, routing and gate simulation passing.

.. code-block:: text

   fail rule/M6.W.2: 1414 of 'Max. vertical width of M6 : 640nm' at (275.89, 167.37) ...
   fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 ...' at (538.90, 155.38) ...
   fail rule/V7.M7.EN.1: 423 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
   SIGNOFF FAIL rxdl (not signed off): 23 passed; failed: drc, slack, clocks, levels; open: ir, electrical, record

The M6 and V7 markers lie at the via stacks from the top's M5 straps to
its M8 straps, whose M6 pads pdngen sizes to the 1.6 um M8 strap. The
clocks failure is a pending row that no longer fails, since removed.

The drop now counts each partition's power from its own sign-off run,
0.95 W in all, against 0.04 W of the top's own cells in run top-2. The
nearest VDD bumps lie 47.5 um from the north and south edges. The hold
miss into the queue is 15.6 ps worse than the flow's own extraction
reads.

The project's own checks on the routed top gave the figures below.

======================================  ======================  ==========
Check                                   Figure                  Limit
======================================  ======================  ==========
Flat setup, func, SS                    -38.8 ps                met
Flat hold, func, FF                     -13.7 ps                met
Insertion delay, SS                     652.8 ps                650 ps
Skew in slice, queue                    37.3 ps, 58.6 ps        60 ps
Skew across the design                  100.3 ps                120 ps
Tap window                              6.4 ps                  10 ps
Hold buffers, share of cell area        5.46%                   7%
SLVT share                              8.4%                    35%
======================================  ======================  ==========

Flat timing still finds five tie cells of the partitions without
parasitics, where it found 58 drivers in run top-2.

5 Not done
==========

The bump lattice and the top's grid were not rebuilt for the drop, and
the misses at slice 1's PCS inputs and the queue's sq inputs were not
worked on further in this run.
