.. ----------------------------------------------------------------------
.. integration.rst
.. Chip integration notes for Barberry-RXDL
.. ----------------------------------------------------------------------

===============================
Barberry-RXDL integration notes
===============================

1 Block
=======

Barberry-RXDL is delivered as one hard block, the top level ``rxdl``
with its four link slices and its queue partition inside. The chip
places four of these blocks for its sixteen links. The outline is
557.334 x 255.150 um, with its long edges south and north. Data enters
on the south edge and leaves on the north edge, the register ring and
the test controls use the east edge, and the west edge has no pins.

.. image:: pictures/rxdl_top.png
   :width: 700

The picture shows the routed top of run top-11: the four slices in the
south tier and the queue partition across the north tier (grey) with
their register files (blue), the station row and the west and east
columns (hatched), the H-tree on M6 and M7 (red), the buses that cross
the station row on M6 and M7 (light blue), and the pins by interface
along the edges. Pictures of one slice and of the queue partition are
in the same folder (``rxdl_slice.png``, ``rxdl_queue.png``).

Every figure below names the run that made it. Figures that rest on the
register files' typical-only timing and power models are marked as
estimates. The block is not signed off, and section 11 lists what is
still open.

2 Deliverables
==============

``make handoff`` writes the views of every level from its final
database into ``build/handoff/LEVEL`` (``HANDOFF_DIR`` moves it), and
``make handoff-LEVEL`` those of one level. It reads the final databases
and their layout streams and never builds them, so ``make gds-LEVEL``
must have run first. A missing stream, netlist or SPEF, or one older
than its database, stops the target. The files of each level are given
in the table below. ``make handoff-ports`` adds the port timing of
section 9.2 in ``ports``, and ``make pictures`` the layout pictures in
``pictures``.

==============================  ===============================================
File                            Content
==============================  ===============================================
``LEVEL.gds``                   Layout stream of the final stage. The register
                                files are empty cells, since the kit has no
                                layout of them.
``LEVEL.lef``                   Abstract. Every layer from M1 to M9 is blocked
                                over the whole outline.
``LEVEL_slow.lib``,             Timing model at SS, TT and FF, each written in a
``LEVEL_typical.lib``,          session that had that corner alone loaded, in
``LEVEL_fast.lib``              mode ``func``
``LEVEL.v``                     Netlist without tap, fill and decap cells
``LEVEL.spef``                  Parasitics of the final stage
``LEVEL_slow.spef`` and so on   Links to ``LEVEL.spef``
``LEVEL.func.sdc``,             Constraints of each mode
``LEVEL.shift.sdc``
==============================  ===============================================

The top's views come from a session with the top's final database and
the partitions' own hand-off Liberty of the same corner. The
partitions' views are identical, byte for byte, to those that the top
was built on (run handoff-1).

The kit's extraction rules hold one corner, so one extraction stands
for all three timing corners. The timing models are written from
constraints without the ``set_driving_cell`` lines, because a driving
cell would be counted into every arc. Their delay arcs carry no derate
and their setup and hold arcs carry the block's 5% derate. The chip's
timing must therefore derate the block's delay arcs by 5% like those of
any cell, and must not derate its check arcs again. Timed at the pins,
an output shares no clock path with the block's reference register, so
the clock reconvergence credit of the block's own session (8.9 ps on
the transmit outputs) is lost, and the model reads the fabric and
transmit outputs 9 to 10 ps worse than that session (run handoff-1).

The constraints set every port budget against the mean clock arrival
at the block's registers, with the procedure ``at_mean_arrival`` of the
sign-off command's SDC helper, which the chip's timing session must
source as well.

3 Pins
======

All signal pins lie on the edges, as given in the tables of this
section, with positions measured along the edge from the south-west
corner. The block's LEF gives every pin exactly, and the order within
each group below is the one that pin placement chose, so it follows no
bit order.

3.1 South edge
--------------

The south edge carries the transmit ports at its west end, the four
PCS interfaces under their slices and the clock. Every PCS pin is on M5
at a pitch of 0.048 um or a multiple of it.

==============  =====  =========  ============  ===================================
Pins            Count  Layers     From x (um)   Order from the west
==============  =====  =========  ============  ===================================
``txN_*``       388    M3, M5,    2.2 to 36.1   All four links mixed, 176 pins on
                       M7                       M3, 123 on M5 and 89 on M7
``pcs0_*``      521    M5         37.9 to       ``data[63:0]``, ``data[127:64]``,
                                  125.1         ``data[191:128]``, ``kind`` and
                                                ``valid``, then ``data[255:192]``
                                                up to ``data[511:448]``
``pcs1_*``      521    M5         164.9 to      As ``pcs0_*``
                                  252.2
``clk``         1      M7         284.0
``pcs2_*``      521    M5         291.9 to      As ``pcs0_*``
                                  379.2
``pcs3_*``      521    M5         418.5 to      As ``pcs0_*``
                                  505.7
==============  =====  =========  ============  ===================================

The PCS interfaces arrive side by side in link order, each under its
own slice and with its 64-bit groups in the order above.

3.2 North edge
--------------

The north edge carries the four fabric class ports, 593 pins each, all
on M5 at a pitch of 0.144 um or a multiple of it. They are interleaved
by lane, because the crossbar inside the block is built in nine lanes.
Lane k carries ``data[64k+63:64k]`` of all four ports, and lane 8
carries their ``parity``. The fabric side must gather each port's lanes
again in its own routing. The lanes lie as given below.

======  ================  ======  ================
Lane    From x (um)       Lane    From x (um)
======  ================  ======  ================
0       26.2 to 82.7      5       312.6 to 369.9
1       82.8 to 140.1     6       370.1 to 427.4
2       140.3 to 197.6    7       427.5 to 484.4
3       197.7 to 254.9    8       485.0 to 541.0
4       258.9 to 311.6
======  ================  ======  ================

The control pins of every port (``valid``, ``slot_valid``, ``sop``,
``eop``, ``link``, ``ready`` and ``credit``) lie among the pins of
lanes 3 to 5, in the middle of the edge. Those of ports 0 and 1 lie at
x = 242.2 to 300.5 um and those of ports 2 and 3 at x = 312.2 to
355.7 um.

3.3 East edge
-------------

The east edge carries the ring, the resets and the test controls on M4
and M6, as given below.

============================  =======  ==============================
Pins                          Layers   From y (um)
============================  =======  ==============================
``scan_in[31:0]``,            M4, M6   90.6 to 92.4
``scan_out[31:24]``
``ring_in_*``                 M4, M6   92.2 to 111.1
``ring_clk``                  M4       110.7
``ring_out_*``                M4, M6   118.4 to 145.1
``scan_en``                   M4       140.3
``test_mode``                 M4       155.5
``ring_rst_n``, ``rst_n``     M6       155.5 to 155.8
``scan_out[23:0]``,           M4, M6   163.1 to 180.4
``scan_in[44:40]``,
``scan_out[44:40]``
``scan_in[39:32]``,           M4, M6   236.3 to 238.3
``scan_out[39:32]``
============================  =======  ==============================

4 Power
=======

4.1 Bumps
---------

The block's supplies are VDD and VSS at 0.70 V. Both rails end in
bump pads on M9, on a lattice of 20 um centred on the die at
(278.64, 127.60) um, on its even rows. Each rail has a 40 um grid, and
the two are offset by 20 um along the rows. A pad is 16 um square and is drawn as
three 2 um M9 straps at -5.04, 0 and +5.04 um from its centre, since
the kit bars M9 wider than 2 um. Each strap piece is a pin of the rail.
The pads of runs top-8 and top-9 are placed as given below (``flow/rxdl/pdn.tcl``).

=====  =====  ============================  ===========================
Rail   Pads   Pad centres, x (um)           Pad centres, y (um)
=====  =====  ============================  ===========================
VDD    65     38.64 to 518.64, every 40     47.6 to 207.6, every 40
VSS    70     18.64 to 538.64, every 40     47.6 to 207.6, every 40
=====  =====  ============================  ===========================

Below the pads, M9 straps run under every bump column and M8 straps of
0.544 um run across the block at a pitch of 3.4 um. The partitions'
power pins are their M5 straps, joined to the M8 straps that cross
them.

4.2 Power and drop
------------------

The block draws the power below in the testbench's sustained workload
(all four links at full rate, each in a class of its own), at the
typical corner in mode ``func`` (run top-11). The same current flows in
both rails. The figures are estimates, because the partitions' power
holds that of their register files, which have a typical model only.
Each register file counts at 9.717 mW, its Liberty's power at the
workload plus the 2.0 mW of the limits, so the figures are upper
estimates of the 2 mW a register file that the requirements model.

===================  ===========  ================
Part                 Power (mW)   Current per rail
===================  ===========  ================
Each slice           127.8
Queue partition      413.5
Block                958.3        1.37 A
===================  ===========  ================

The static drop inside the block, counted from ideal supplies at the
bumps, is given below (run top-11). The drops of the levels add,
against the 3% of the chip's budget that the specification allots to
the block (1.0% in each partition and 2.0% in the top). The drop of the
package and the bumps comes on top of it.

======  =========================  ===========  ===========  ===========
Rail    Top                        Slice        Queue        Block
======  =========================  ===========  ===========  ===========
VDD     3.25% (22.8 mV), at        0.81%        0.47%        4.07%
        slice 0
VSS     2.57% (18.0 mV), at        0.62%        0.43%        3.19%
        slice 3
Budget  2.0%                       1.0%         1.0%         3.0%
======  =========================  ===========  ===========  ===========

The top's drop is read at the slices' box nodes, where the partitions'
currents enter, and misses its 2.0% share on both rails. The block's
figures add the slice's drop to the top's. The project's own budget
check adds the worst rail of each level and reads 4.07% per rail
against 3.0% (run top-11), as in runs top-8 and top-10. The stack and the 0.12 um
M5 strap between the analysis's current node and the stack held most
of the top's drop in run drop-2.

5 Clocks
========

5.1 Core clock
--------------

``clk`` enters on M7 at x = 283.984 um on the south edge and runs at
709 ps in mode ``func`` and 10 ns in mode ``shift``. A scripted H-tree
on M6 and M7 takes it to one tap per partition and to the top's own
register clusters. The flat figures of run top-11 at the slow corner,
midway between early and late arrival, are given below.

===============================  ==================  ============
Figure                           Value               Limit
===============================  ==================  ============
Taps of the five partitions      200.4 to 208.7 ps
Tap window                       8.3 ps              10 ps
Top's registers                  490.4 to 547.4 ps
Partitions' registers            518.9 to 567.3 ps
Skew in each slice               32.8 ps             60 ps
Skew in the queue partition      41.3 ps             60 ps
Skew over all 85,686 sinks       76.9 ps             120 ps
Insertion delay, late            607.8 ps            650 ps
===============================  ==================  ============

The port budgets of section 9 count from the mean clock arrival at the
block's registers. The chip's clock tree must balance the block as one
sink against the PCS, the transmit link layer and the fabric, with the
latency that the top's views session reads from the pin to the
register nearest that mean (run top-11), as given below.

=========  ========================  ==============================
Corner     Mean register arrival     Reference register, early to
                                     late arrival
=========  ========================  ==============================
SS         489.8 ps                  455.5 to 524.1 ps
TT         365.5 ps                  340.5 to 390.5 ps
FF         293.9 ps                  274.2 to 313.5 ps
=========  ========================  ==============================

The reference register is a station register of the ``sq`` buses at
every corner (in ``g_station[2]`` at SS, ``g_station[3]`` at TT and
``g_station[1]`` at FF). This mean is taken over the top's own registers, since the partitions
are timing views in that session. A flat session takes it over every
register of the block and reads it about 32 ps later at SS (flat
reference register at 479.2 to 556.7 ps, run top-9). The budgets of
section 9 at the pins use the figures above.

5.2 Ring clock
--------------

``ring_clk`` enters on M4 at y = 110.7 um on the east edge, runs at 4 ns
in mode ``func`` and 10 ns in mode ``shift``, and is asynchronous to
``clk``. Its 252 registers sit in the ring node of the east column. Their
mean arrival is 74.5 ps at SS and 40.7 ps at FF (run top-11). Every
crossing between the two clocks passes a synchronizer, and its data
path is held to one core period.

6 Resets
========

Both resets are asynchronous, active low and synchronized inside the
block. Each must be held low for at least the time below (*Barberry-RXDL
interface specification*, section 8).

+----------------+--------------------+----------------------------------------------+
| Reset          | Minimum low time   | Effect of this reset alone                   |
+================+====================+==============================================+
| ``rst_n``      | 16 ``clk`` cycles  | Clears the ``clk`` logic. The ring           |
|                | (11.3 ns)          | keeps forwarding frames and answers requests |
|                |                    | to core registers with the error status.     |
|                |                    | Each link then initializes against its far   |
|                |                    | end (section 7).                             |
+----------------+--------------------+----------------------------------------------+
| ``ring_rst_n`` | 4 ``ring_clk``     | Clears the ring node's ``ring_clk``          |
|                | cycles (16 ns)     | registers. Frames inside the node are lost,  |
|                |                    | and traffic and counters go on.              |
+----------------+--------------------+----------------------------------------------+

The core reset asserts three ``clk`` edges after ``rst_n`` falls and is
released five edges after it rises, at every partition and at the
top's own logic in the same cycle. The ring node takes a hop at
``ring_in`` from the third ``ring_clk`` edge after ``ring_rst_n`` rises,
and hops before it are dropped. Either reset can be applied alone or
together with the other. The fabric must be reset together with
``rst_n``, and the far end of each link need not be. The held values of
``txN_ack_seq``, ``txN_replay_seq`` and ``txN_remote`` are undefined
after power-up and after a core reset until their first pulse
(*Barberry-RXDL interface specification*, section 3.3). With
``test_mode`` high the reset synchronizers are bypassed, and ``rst_n``
and ``ring_rst_n`` reach the logic directly.

``fabC_ready`` is low while class port C is in reset and rises on the
sixth ``clk`` edge after ``rst_n`` rises, one edge after the queue
partition leaves reset, without waiting for link initialization. The
port starts with no credits, sends a word only while it holds one and
spends one per word. The fabric returns its initial credits only after
it sees ``fabC_ready`` high, because a credit that arrives while
``fabC_ready`` is low is lost. The port counts
credits in 8 bits, so the fabric must never have more than 255
outstanding. For a word per cycle the initial credits must cover the
fabric's own round trip from ``fabC_valid`` to its ``fabC_credit`` and
the block's three registers of that loop (credit input, credit count
and the fabric output register).

7 Links and the far transmitter
===============================

After a core reset each slice holds ``txN_init_req`` high and discards
every group until a good group with init set and sequence number 0
passes. The chip's transmit link layer carries the request to the far
end. The far transmitter then ends the group in progress with a closing
transfer, restarts its sequence at 0, restores 64 hold credits and 8
class credits in every class, and sends that group.
``txN_init_req`` falls when the group is accepted, and ``txN_remote``
passes the remote field of every accepted group unchanged.

The block relies on the far transmitter of every link to keep the rules
below (*Barberry-RXDL implementation plan*, sections 6 and 7).

- It sends a transfer only against a hold credit, except closing
  transfers and probes, and a packet of k flits only after it has spent
  ceil(k/4) class credits of the packet's class. A closing transfer is
  a control flit alone in slot 3 whose CRC field is the inverse of the
  group's CRC, so that the group it ends fails (*Barberry-RXDL interface
  specification*, section 4.4).
- A packet never spans two replay groups. A group is ended early when
  the next packet does not fit.
- The outside round trip, from a credit at the ``txN`` pins to its use
  at the PCS pins, is at most 24 cycles. The block's 64 hold credits
  and its class credit pool are sized for that round trip
  (*Barberry-RXDL interface specification*, section 5.4).
- On a replay or init request it ends the group in progress at once
  with a closing transfer and never waits for a hold credit to finish
  that group.
- On a replay request it then restores the hold credits of every
  transfer that it sent against a credit since it last began to send the
  requested group, and resends from that group with nothing sent in
  between. The last transfer of the requested group must be at the PCS
  pins within 40 cycles of the request at the ``txN`` pins. Restored
  credits are spent only after the closing transfer. A request for the
  group in progress, or for the group that it would send next as a new
  group, is ignored. Resent packets spend no class credits.
- After its init group has been acknowledged, it sends a probe whenever
  64 cycles pass without a transfer while a group ahead of the group in
  progress, or of the group it will send next, is not acknowledged. A
  probe needs no hold credit, so a loss of every credit costs only time.
  The group in progress never counts, even when a closing transfer ended
  an earlier copy of it, since its resend may wait longer than 64 cycles
  for hold credits with nothing lost.
- After 64 cycles without traffic in a class it returns its class
  credits above the reserve in the giveback field, at most 15 of a class
  per group. When it has nothing else to send, it carries them in a
  group of one transfer that holds only the control flit.

The ring enters and leaves on the east edge in 16-bit hops on
``ring_clk``, with a fixed latency of 8 ``ring_clk`` cycles through the
node (*Barberry-RXDL interface specification*, section 10.1). On a ring
of the four blocks the first block after the ring master is reached
with hops 0, the next with 1 and so on.

8 Scan
======

The block has 45 scan chains at its pins, with ``scan_in`` and
``scan_out`` 45 bits wide. They shift with ``scan_en`` high, at 100 MHz
(10 ns) on both clocks, and no chain mixes clocks. ``test_mode`` high
bypasses the reset synchronizers so that the tester controls the
resets. Both must be low in mode ``func``. The chains are traced in the
final layout as given below (run scan-1), where a retiming flop of the
top ends each partition chain.

==========  ============  ============  ==========================
Bits        Level         Clock         Length (flops)
==========  ============  ============  ==========================
0 to 31     slices 0 to   ``clk``       1,849, and 1,850 on 7, 15,
            3, 8 each                   23 and 31
32 to 39    ``u_queue``   ``clk``       2,772 on 32 and 36, else
                                        2,773
40 to 43    top           ``clk``       932, 932, 931, 931
44          top           ``ring_clk``  252
==========  ============  ============  ==========================

A chain of 2,773 flops shifts in 27.7 us at 100 MHz. Chains 7, 15, 23,
31, 32, 36, 42 and 43 invert their data.

9 Port timing
=============

9.1 Budgets
-----------

The budgets below are the specification's for mode ``func``. They count
from the mean clock arrival at the block's registers, with a
``BUFx2_ASAP7_75t_R`` driver and a 5 fF load on every port, and every
``-min`` delay is 0. In mode ``shift`` every port has 40% of 10 ns.

=============================  ==============  ==============
Ports                          Input delay     Output delay
=============================  ==============  ==============
``pcsN_*``                     250 ps
``fabC_credit``                250 ps
``fabC_*`` outputs                             390 ps
``txN_*``                                      320 ps
``ring_in_*``, ``ring_out_*``  1,600 ps        1,600 ps
=============================  ==============  ==============

Moved to the clock pin with the reference arrivals of section 5.1, the
budgets give the delays below, relative to the clock edge at the pin
(run top-11). An input's latest arrival counts from the late
reference and its earliest from the early one, and an output's
required time the other way round.

======  ==============  ================  ==============  ==============
Corner  Inputs, max     Inputs, min       ``fabC``        ``txN``
                                          outputs, max    outputs, max
======  ==============  ================  ==============  ==============
SS      774.1 ps        455.5 ps          -65.5 ps        -135.5 ps
FF      563.5 ps        274.2 ps          115.8 ps        45.8 ps
======  ==============  ================  ==============  ==============

9.2 Slack at the pins
---------------------

``make handoff-ports`` times the top's Liberty in a wrapper at these
pin delays, with the chip's 5% derate on its delay arcs, and times the
hand-off netlists and parasitics flat at the same pins. The worst slack
of each interface at SS in mode ``func`` is given below, from the
layouts of run top-11.

==================  ==============  ==============  ==============  ==============
Ports               Setup,          Setup,          Hold,           Hold,
                    Liberty         flat            Liberty         flat
==================  ==============  ==============  ==============  ==============
``pcsN_*``          53.2 ps         53.4 ps         101.3 ps        101.1 ps
``fabC_credit``     54.1 ps         54.3 ps         141.7 ps        141.6 ps
``ring_in_*``       2,231.1 ps      2,231.3 ps      43.8 ps         43.7 ps
``txN_*``           62.1 ps         62.9 ps         95.2 ps         95.2 ps
``fabC_*`` outputs  9.4 ps          10.3 ps         52.5 ps         53.3 ps
``ring_out_*``      1,711.8 ps      2,164.4 ps      91.0 ps         91.0 ps
==================  ==============  ==============  ==============  ==============

At FF every setup slack is above 105 ps and the smallest hold slacks
are 20.8 ps at the PCS pins and 14.2 ps at ``ring_in_*`` in the
Liberty (20.7 and 14.1 ps flat). The fabric outputs meet their budget
at SS by 9.4 ps at ``fab2_data[456]`` in the Liberty; flat timing that
counts from the mean arrival of all registers meets them by 44.5 ps.
The Liberty's ``ring_clk`` to ``ring_out_*`` arcs read
about 449 ps above the flat paths at SS, which is pessimistic and not
traced.

The flat timing of the whole block over all paths, counted from the
mean register arrival of the flat design, is given below (run top-11).

======  ======  ==============  ==============
Mode    Corner  Setup           Hold
======  ======  ==============  ==============
func    SS      4.2 ps          29.8 ps
func    FF      139.9 ps        4.2 ps
shift   SS      4,922.1 ps      29.8 ps
shift   FF      5,412.8 ps      4.2 ps
======  ======  ==============  ==============

10 Routing over the block
=========================

The block routes signals on M2 to M7, of which the partitions use M2 to
M5 and the top M6 and M7 for its H-tree and buses. M8 and M9 carry the
block's power mesh over the whole outline. The chip may therefore
route nothing over the block on any layer, and the abstract blocks M1
to M9 over the outline. The chip's power reaches the block only at the
bump pads of section 4.1. Signals must meet the pins at the edges on
the pins' own layers.

11 Known limitations
====================

The items below are open, each with its measured figure and the run
that made it. The design is not signed off.

- One DRC marker of rule V0.M1.AUX.3 lies in the slice at (107.22, 1.48)
  um, where a router jumper on M1 meets a cell's own V0 (run top-10). It
  is the only failure of the slice's sign-off run. The top's run finds
  it in slices 0 and 1 and a third of the same kind in the queue
  partition at (224.15, 5.26) um of its outline, in a window that the
  queue's own run did not sample (run top-11).
- The Liberty's delay arcs must be derated by the chip, and its
  ``ring_out_*`` arcs read about 450 ps pessimistic at SS (runs
  handoff-1 and top-11).
- With every link sending in every class, each class carries about 20%
  of words, because each packet of another link needs a new grant (run
  bench-2). The specification bounds only one link in one class.
- Timing into and out of the register files and the block's power rest
  on the register files' typical-only models and are estimates. Their
  GDS cells are empty.
- The slice's timing view gives its clock pin a minimum period of
  708.997 ps at SS, 0.003 ps inside the clock (run top-10).
- The static drop of the top is 3.25% (22.8 mV) on VDD at slice 0 and
  2.57% on VSS at slice 3 against its 2.0% share, and the block takes
  4.07% per rail against 3.0% (run top-11). Three grid designs were
  tried (runs drop-1, drop-2, top-7).
- The flow's own timing reads the final slice at -7.6 ps of setup at
  ``sq_request_class[0]`` and the queue at -30.3 ps at ``scan_out[5]``
  (run top-10), where the sign-off command passes both partitions'
  setup and hold (+5.8 and +4.2 ps), because the layout tool reads the
  port budgets' reference register at its early arrival (run
  extract-1).
- The scan check shifts every chain but simulates no capture through
  the functional logic (run scan-1).
