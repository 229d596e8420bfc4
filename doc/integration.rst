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
with its four link slices and its queue partition. An accelerator
carries four of these blocks, sixteen links in all. The outline is a
rectangle of about 2:1 with its long edges south and north. The
floorplan run on the first partition sizes gives 488.214 x 232.740 um
(*Barberry-RXDL top floorplan*, section 2), and the outline is set at
RTL freeze (*Barberry-RXDL implementation plan*, section 8). Data enters
on the south edge and leaves on the north edge. The block routes signals
on M1 to M7 and has its power mesh on M8 and M9, so chip signals must
not be routed across it.

2 Pins
======

The pins lie on three edges, as listed below. The west edge has none.

=====  ============================================================
Edge   Pins
=====  ============================================================
South  ``pcsN_*`` under slice N, ``clk`` at the middle of the edge,
       ``txN_*`` from the west corner
North  ``fabC_*``, interleaved by lane
East   ``ring_in_*``, ``ring_out_*``, ``ring_clk``, ``rst_n``,
       ``ring_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
=====  ============================================================

The fabric class ports are interleaved by lane along the north edge,
because the crossbar inside the block is built in nine lanes. Lane k,
numbered from 0 at the west to 8 at the east, carries data bits 64k+63
to 64k of all four ports, and lane 8 carries their parity. The fabric
side must gather each port's lanes again in its own routing. The order
of the pins inside a lane and the place of the control pins (valid, slot
marks, link, ready and credit) are given by the block's LEF.

The 388 transmit-side pins run along the south edge from the west corner
up to the PCS pins of slice 0. The PCS pins of link N lie under slice N,
so the four PCS interfaces should arrive side by side in link order.

3 Clocks
========

The block's clocks enter as below.

============  ========================  ========  =====  =======================================
Clock         Entry                     func      shift  Note
============  ========================  ========  =====  =======================================
``clk``       middle of the south edge  0.709 ns  10 ns  Insertion delay to the sinks planned at
                                                         550 ps, at most 650 ps
``ring_clk``  east edge                 4.0 ns    10 ns  Asynchronous to ``clk``
============  ========================  ========  =====  =======================================

The port budgets of section 10 count from the mean clock arrival at the
block's port registers. The chip clock tree should therefore treat the
block as one sink whose insertion delay is the planned 550 ps, and
balance it against the PCS, the transmit link layer and the fabric.

4 Resets
========

Both resets are asynchronous, active low and synchronized inside the
block. Each must be held low for at least the time below (*Barberry-RXDL
interface specification*, section 8).

+----------------+--------------------+----------------------------------------------+
| Reset          | Minimum low time   | Effect of this reset alone                   |
+================+====================+==============================================+
| ``rst_n``      | 16 ``clk`` cycles  | Clears the core. The ring keeps forwarding   |
|                |                    | frames and answers requests to core          |
|                |                    | registers with the error status. Each link   |
|                |                    | reinitializes against its far end (section   |
|                |                    | 6).                                          |
+----------------+--------------------+----------------------------------------------+
| ``ring_rst_n`` | 4 ``ring_clk``     | Clears the ring node. Frames inside the node |
|                | cycles             | are lost, and traffic and counters are not   |
|                |                    | disturbed.                                   |
+----------------+--------------------+----------------------------------------------+

The fabric must be reset together with ``rst_n``. The far end of each
link need not be. With ``test_mode`` high the reset synchronizers are
bypassed, and ``rst_n`` and ``ring_rst_n`` reach the logic directly.

5 Fabric class ports
====================

``fabC_ready`` is high while class port C is out of reset. The fabric
must return its initial credits only after it sees ``fabC_ready`` high,
because a credit that arrives while ``fabC_ready`` is low is lost. The
port starts with no credits, sends a word only while it holds one and
spends one per word. For a word per cycle the fabric's initial credits
must cover its own round trip from ``fabC_valid`` to the use of the
returned credit. The block's own part of that loop is its credit input
register and its fabric output register.

6 Link initialization and the far transmitter
=============================================

After a core reset each slice holds ``txN_init_req`` high and discards
every group until a good group with init set and sequence number 0
passes. The chip's transmit link layer carries the request to the far
end. The far transmitter then restarts its sequence at 0, restores 64
hold credits and 8 class credits in every class, and sends that group.
``txN_init_req`` falls when the group is accepted, and ``txN_remote``
passes the remote field of every accepted group unchanged.

The block relies on the far transmitter of every link to keep the rules
below (*Barberry-RXDL implementation plan*, sections 6 and 7).

- It sends a transfer only against a hold credit, and a packet of k
  flits only after it has spent ceil(k/4) class credits of the packet's
  class.
- A packet never spans two replay groups. A group is ended early when
  the next packet does not fit.
- The outside round trip, from a credit at the ``txN`` pins to its use
  at the PCS pins, is at most 24 cycles.
- On a replay request it closes the group in progress, resends from the
  requested group and restores the hold credits of every transfer sent
  since it last sent that group. Resent packets spend no class credits.
- After 64 cycles without traffic in a class it returns its class
  credits above the reserve in the giveback field, at most 15 of a class
  per group. When it has nothing else to send, it carries them in a
  group of one transfer that holds only the control flit.

7 Register ring
===============

The ring enters and leaves on the east edge in 16-bit hops on
``ring_clk``. A frame is three hops, and the hops field of its header
counts the nodes still to pass before the target (*Barberry-RXDL
interface specification*, section 10.1). The node forwards every hop
with a fixed latency of 8 ``ring_clk`` cycles. It lowers hops by one in
a request that it passes, consumes a request whose hops is 0 and sends
the response on in the same three hops. Responses pass other nodes
unchanged. On a ring of the four blocks the first block after the ring
master is reached with hops 0, the next with 1 and so on, and a frame
takes 32 ``ring_clk`` cycles through the four nodes, besides the
master's own latency and the wires between blocks.

8 Scan
======

The block has 45 scan chains, with ``scan_in`` and ``scan_out`` 45 bits
wide. They shift with ``scan_en`` high and both clocks at 10 ns. No
chain mixes clocks. The chains are assigned to the bits as below, and
their lengths are those of the hand-off netlist.

========  ============  ============
Bits      Level         Clock
========  ============  ============
0 to 7    ``u_slice0``  ``clk``
8 to 15   ``u_slice1``  ``clk``
16 to 23  ``u_slice2``  ``clk``
24 to 31  ``u_slice3``  ``clk``
32 to 39  ``u_queue``   ``clk``
40 to 43  top           ``clk``
44        top           ``ring_clk``
========  ============  ============

9 Power
=======

The block is fed from bumps on a 40 um grid for each rail, with VDD and
VSS offset by 20 um, and each bump is a 16 um pad on M9. The static IR
drop inside the block is held to 3% per rail, counted from the bumps,
with 1.0% inside each partition and 2.0% in the top. The drop of the
package and bumps comes on top of it. Each of the 72 SRAM macros is
modelled at 2 mW in that analysis.

10 Port timing
==============

The budgets below hold in mode ``func``. They count from the mean clock
arrival at the block's port registers, with a ``BUFx2_ASAP7_75t_R``
driver and a 5 fF load on every port. Every input and output is
registered right behind its pin. In mode ``shift`` every port has 40% of
10 ns.

=============================  ========================  ============
Ports                          Input delay               Output delay
=============================  ========================  ============
``pcsN_*``                     250 ps
``fabC_*``                     250 ps (``fabC_credit``)  390 ps
``txN_*``                                                320 ps
``ring_in_*``, ``ring_out_*``  40% of 4 ns               40% of 4 ns
=============================  ========================  ============
