.. ----------------------------------------------------------------------
.. plan.rst
.. Specification of Barberry-RXDL
.. ----------------------------------------------------------------------

=================================
Barberry-RXDL implementation plan
=================================

1 Design
========

Barberry-RXDL is the receive data link layer of a four-link scale-up
port, built in ASAP7 for a clock period of 709 ps (1.41 GHz). Each
link's PCS delivers one 512-bit transfer of four 128-bit flits per
cycle. A link slice checks the CRC and the sequence number of each
replay group, holds the group's transfers until the group passes,
requests replay on an error and returns acks and credits to the local
transmit link layer. It then packs the released packets of each class
into 512-bit words. The queue partition takes the words of the four
slices through a 4x4 crossbar into four class queues and sends them to
the fabric on four credit-based class ports. The top holds the pipeline
stations between the partitions, the register ring node and the clock
H-tree. Ports, formats, protocols and registers are those of the
*Barberry-RXDL interface specification*.

1.1 Levels
----------

The design is hierarchical and is signed off in three levels. Their
names are used for files, limits and commands.

==============  ==============  ================================  ====================================
Level           Module          Instances                         Macros
==============  ==============  ================================  ====================================
``rxdl_slice``  ``rxdl_slice``  4 (``u_slice0`` to ``u_slice3``)  9 ``fakeregfile_64x64`` in each
``rxdl_queue``  ``rxdl_queue``  1 (``u_queue``)                   36 ``fakeregfile_128x64``
``rxdl``        ``rxdl``        top                               none besides those of the partitions
==============  ==============  ================================  ====================================

The sizing parameter ``CLASS_ENTRIES`` sets the number of words per
class in the slice output queues and in the exit queues. It is planned
at 3 and accepted from 1 to 3. It is a constant of the package
``rxdl_pkg`` rather than a module parameter, because a hardened
partition is instantiated without parameter overrides.

1.2 Cell counts, estimated and synthesized
------------------------------------------

The table below gives the planned cell counts. All figures in the
estimate columns are estimates made before any synthesis. The last
column takes the figures of the first synthesis.

=============================  =========  ==============  =============  ===============
Level                          Instances  Estimate, each  Estimate, all  First synthesis
=============================  =========  ==============  =============  ===============
``rxdl_slice``                 4          60,000          240,000        46,285 each
``rxdl_queue``                 1          60,000          60,000         50,679
``rxdl``, top logic            1          25,000          25,000         11,120
Design at ``CLASS_ENTRIES`` 3                             about 325,000  about 247,000
Design at ``CLASS_ENTRIES`` 1                             about 215,000  not run
=============================  =========  ==============  =============  ===============

The first synthesis (run place-1, with the slice of run bench-1) gives
about 247,000 cells at ``CLASS_ENTRIES`` 3, a quarter below the
estimate. The datapath registers dominate, and the estimate counted
more logic per register than the synthesized netlist holds. The planned
size is therefore corrected to about 247,000 cells, and
``CLASS_ENTRIES`` stays at its planned value of 3, which is the value
that sustains one class at line rate. No function was added or removed
to approach the estimate.

One sign-off run holds about 110,000 synthesized cells in one level. If
the first synthesis puts a level above that, ``CLASS_ENTRIES`` is
lowered, below its accepted range if necessary.

1.3 Names
---------

The names below are fixed for RTL, constraints, limits and the
testbench.

===================  ====================================================
Kind                 Names
===================  ====================================================
Levels               ``rxdl``, ``rxdl_slice``, ``rxdl_queue``
Clocks               ``clk``, ``ring_clk``
Modes                ``func``, ``shift``
Top port prefixes    ``pcsN_`` (N = 0 to 3), ``txN_``, ``fabC_`` (C = 0
                     to 3), ``ring_in_``, ``ring_out_``, ``scan_``,
                     ``test_mode``, ``rst_n``, ``ring_rst_n``
Slice port prefixes  ``pcs_``, ``tx_``, ``sq_`` (to the queue), ``qs_``
                     (from the queue), ``evt_``, ``scan_``, ``rst``
Queue port prefixes  ``sqN_``, ``qsN_``, ``fabC_``, ``evt_``, ``scan_``,
                     ``rst``
Bench figures        ``single_class_rate_pct``, ``ack_latency_cycles``,
                     ``first_word_latency_cycles``, ``single1_rate_pct``,
                     ``single17_rate_pct``
===================  ====================================================

2 Units
=======

The RTL contains the units below, one module to a file. SRAMs, clock
gates and synchronizers are reached only through the wrappers
``sram_64x64_2clk``, ``sram_128x64``, ``clock_gate``, ``sync_cell`` and
``reset_sync_cell``.

=====  ====================  ========================================================
Level  Unit                  Function
=====  ====================  ========================================================
slice  pcs_rx                Input register, slot kind decode, byte parity generation
slice  crc_tree              Pipelined CRC-32 partial terms of one 520-bit transfer
                             message
slice  crc_group             Running group CRC, fold over up to eight transfers,
                             compare with the control flit
slice  seq_check             Group checks, expected sequence, go-back-N state, replay
                             request and repeat timer, ack, link init
slice  hold_buffer           64 entries of 576 bits on nine macros, slot kinds in
                             flops, write, committed and read pointers, hold credits
slice  realign               Released-packet list, flit extraction, packing of each
                             class into words
slice  class_out_queue (x4)  ``CLASS_ENTRIES`` words of one class
slice  word_sender           Class requests in stream order, ownership and release,
                             one word per cycle to the queue partition
slice  tx_return             Ack, replay request, init request and credit returns to
                             the transmit link layer
queue  xbar_arbiter          Ownership of each class by one link, yield, round robin
queue  queue_lane (x9)       One 64-bit lane of all four class queues, its crossbar
                             mux and exit queues
queue  class_ctrl (x4)       Class queue pointers, bypass, credit reserves and pool,
                             giveback, read scheduling, fabric credits
queue  fabric_port (x4)      Output registers, ``fabC_ready`` and credit count of one
                             class port
top    station               One pipeline register stage of a bus
top    ring_node             Ring hop forward, consume and insert, counters, crossing
                             to ``clk``
top    reset_ctrl            Reset synchronizers and the equal-depth reset
                             distribution
=====  ====================  ========================================================

The chain of crc_tree, crc_group, seq_check and hold_buffer is written
first, and xbar_arbiter with queue_lane next, because they hold the
replay protocol and the deepest logic.

3 Data path
===========

3.1 Transfers, groups and words
-------------------------------

A transfer carries four 128-bit flit slots and a 2-bit kind for each
slot (*Barberry-RXDL interface specification*, section 2.1). A replay
group is one to eight transfers, and the control flit in slot 3 of its
last transfer carries the group's sequence number, CRC-32, init flag and
giveback counts, and the far end's acks and credit returns. A packet is
one header flit and 0 to 16 data flits. Its flits are contiguous in the
stream, and a packet never spans two groups. The far transmitter ends a
group early when the next packet does not fit into it. A 17-flit packet
with the control flit therefore takes five transfers, and 17 of their 20
slots carry the packet. A group with a packet still open at its control
flit fails.

The buses between the partitions carry 576-bit words, 512 data bits in
lanes 0 to 7 and 64 byte-parity bits in lane 8. Per-slot valid, sop and
eop marks, the class and the source link travel beside them.

3.2 Group check
---------------

pcs_rx registers each transfer at the pins, decodes its slot kinds and
generates the byte parity. crc_tree computes the CRC partial terms of
the transfer's 520-bit message in two pipeline stages. crc_group folds
them into the running group CRC and compares it with the crc field of
the control flit, and seq_check applies the other failure conditions of
the *Barberry-RXDL interface specification* (section 2.2) and the
expected sequence number. The verdict on a group is registered three
cycles after the input register of its last transfer.

3.3 Hold buffer
---------------

hold_buffer holds 64 entries, each the 512 data bits and 64 byte-parity
bits of one transfer, in nine 64x64 two-clock macros whose ports both
run on ``clk``. The 8 slot kind bits of each entry are kept in flops
beside the macros, because the data and its parity fill the macro width.

Each transfer is written three cycles after its input register. A write
pointer runs ahead of a committed pointer. A passing group moves the
committed pointer past its last entry, and a discarded group sets the
write pointer back to the committed pointer. The entries between the
read pointer and the committed pointer are released, and they are read
in order, one per cycle, toward realign. A transfer that finds no free
entry is not written, and its group fails.

An entry is read out whole only when every header in it holds its
class's grant. When a header does not, the flits ahead of it are read
on their own, and the entry stays at the read pointer until the rest is
covered. The entry is freed, and its hold credit returned, when its
last flit has been read. Without the partial read, an entry holding the
tail of a started packet and the header of a packet whose class another
link owns stops both links (run bench-1).

The write stage is placed after the verdicts of all earlier groups. The
verdict on a group's last transfer is registered in the same cycle as
that transfer's write, and the first transfer of the next group is
written one cycle later. A discarded group thus returns the write
pointer before any later transfer is written. With an earlier write, a
replayed group arriving directly behind a discarded group would lose its
first transfers to the rollback, and under go-back-N that loss repeats
at every retry.

3.4 Packing and flush
---------------------

When a group passes, its packets (class, length and first slot) join the
released-packet list in realign in stream order. A packet never spans
groups, and each packet on the list is complete in the buffer. realign
takes the flits from the entries as they are read, drops idle and
control slots and packs the flits of each class into words of four slots
in stream order. A word may end one packet and start the next packet of
the same class. A full word goes into its class output queue.

A word is closed short, with fewer than four flits, in two cases only.

- Its last flit ends a packet and no further flit of its class has been
  released.
- The queue partition signals a yield for the class (another link waits
  for it). The link's further packets of the class then no longer take
  its grant, and the word that ends the last packet holding the grant is
  closed, even when more flits of the class have been released. The link
  releases the class with that word.

A packet of k flits is charged ceil(k/4) class credits. Words close only
when full or at a packet end, and the packets between two closes pack
into no more words than the sum of their charges. A short word is
therefore always covered by credits already spent, and a class queue
cannot overflow. An eight-transfer group carries at most 31 packet flits
and so at most eight full words, which the bus to the queue partition
carries at one word per cycle.

realign must finish in the cycle after the read data register, to keep
the refill loop of section 6.5 at three cycles.

3.5 Queue partition
-------------------

Each queue_lane holds one 64-bit lane of the four class queues, the
crossbar mux of that lane and its exit queues. Lane 8 holds the parity.
A word from the owner of a class is written into the class queue, or,
when the class queue is empty and the exit queue has room, it bypasses
the class queue into the exit queue. class_ctrl keeps the class queue
pointers, the credit reserves and pool and the fabric credits, and it
schedules a class queue read whenever the exit queue will have room for
the word. fabric_port registers the word at the class port and sends it
while it holds a fabric credit.

4 Class ownership
=================

xbar_arbiter gives each class queue to one link at a time. class_request
requests every class that a header in the hold buffer needs, released or
in the group being written, unless the link owns the class or has a
request for it outstanding. It sends one request per cycle, and the
classes of one group in the order of their first headers, so a group of
several classes waits one grant round trip and not one per class.
Headers still take their grants in stream order (*Barberry-RXDL interface
specification*, section 6.1), and the hold buffer reads no header before
it holds its grant. realign meanwhile keeps filling the class output
queues, and word_sender sends one word per cycle of a class that the
link owns.

The owner keeps a class while it streams, and one link streaming one
class needs no grant per packet. It releases the class with its last
word, at a packet end, when the queue partition signals a yield or after
it has held the class idle for 16 cycles. xbar_arbiter grants the next
requesting link, round robin from the last owner, only after the release
has arrived. Packets therefore never interleave in a class queue.

No circular wait can form between links, for the reasons below.

- A packet is started only when its last flit has been released, and its
  class credits were all spent before its header was sent. Room in the
  class queue is reserved for it, so a started packet always completes.
- A link keeps a class against a yield only while a packet of that
  class that holds its grant is not yet sent in full. Such packets are a
  prefix of the link's stream, because grants are taken in stream order.
  A class granted ahead of its packet, or for a group that was discarded,
  holds no packet and is released on a yield, so a link never holds a
  class that a later packet of its own needs while an earlier packet
  waits for another link.
- Under a yield the owner's further packets of the class no longer take
  its grant, and the owner releases the class with the word that ends
  the last packet that holds it. This frees a class whose partial
  word waits for flits queued behind another link's class, and a class
  in a stream where no word ends at a packet end.
- An idle owner releases after 16 cycles, or at once on a yield.

A class stalled at the fabric stops only that class. Each word in flight
has room reserved in its class queue. The owners' words keep moving into
the class queue, and the far transmitters stop sending that class when
their credits run out.

5 Latency
=========

The latency is planned for the worst case without contention, a packet
whose header is in the last transfer of an eight-transfer group, because
the single read port drains the group at one transfer per cycle. Cycle 0
is the cycle in which the group's last transfer is at the PCS pins. The
class is unowned and there is no other traffic. A value registered at
edge n is at the register's output in cycle n. The table below gives the
edge at the end of each stage.

=======  ================================================================
Edge     Stage
=======  ================================================================
1        Slice input register
2, 3     CRC partial terms, two stages
4        Verdict from the group fold, compare and sequence check, and the
         hold buffer write of the last transfer
5        Release of the group, ack and replay request registers in
         tx_return, class request registered from the written headers
         and at the slice's pins
5 to 12  Hold buffer read of the group's eight transfers, one per cycle
6        Ack in the top's west column, at the ``txN`` pins in cycle 6
         (bound 10), and the class request in the top station
8        Grant registered in xbar_arbiter, two cycles after the request
         reaches the queue partition
9        Grant through the station, at the slice in cycle 9
13       Read data register of the last transfer
14       Packed word in its class output queue
15       word_sender output register at the slice's north pins
16       Top station
17       Queue lane input registers, control into class_ctrl
18       Lane-local copy of the control, class queue bypassed into the
         empty exit queue
19       Exit queue
20       Fabric output register, first word at the ``fabC`` pins in cycle
         20 (bound 22)
=======  ================================================================

The ack meets its bound of 10 cycles with 4 to spare, and the first word
its bound of 22 cycles with 2 to spare. The grant is back at the slice
five cycles before word_sender needs it. A header earlier in the group
is written earlier, and its class is requested and granted earlier. The
header of a one-transfer group is read in cycle 10, the cycle after its
grant, and its first word reaches the pins in cycle 19. With the class
already owned by the same link the request and grant drop out of the
path. When the class queue holds words, a word is written to its SRAM
and read three cycles later. The bound then does not apply, because the
packet meets other traffic (*Barberry-RXDL interface specification*,
section 7).

A group of several classes requests them one per cycle, so the k-th
class of a group is granted k - 1 cycles after the first. Since a group
that ends with a control flit holds at most three headers in its last
transfer, a group of one transfer delivers its third packet's first word
by cycle 21. Packets of a longer group are requested as their transfers
are written, before the last one arrives. A packet's first word can
still wait behind any word of its group that the link sends first,
also one that ends an earlier packet or holds flits of a later one of
the same class (section 3.4). The link sends at most one word per
cycle, and at ``CLASS_ENTRIES`` 1 the words of one class at most every
other cycle, so the bound grows by one cycle for each such word, and
by two at ``CLASS_ENTRIES`` 1 (*Barberry-RXDL interface
specification*, section 7).

The directed run ``+test=latency_classes`` checks this. On an idle
block, one link sends one group at a time. After each group it waits
until every packet has been delivered and then 40 cycles more, so that
every class has been released as idle.

- Stream: groups of one to eight transfers, each holding two to four
  packets of 1 to 4 flits of distinct classes in turn (for example
  classes 0, 1, 2 and 3, or 3 and 0), with 0 to 2 idle slots between
  packets, and groups of one class of two and three transfers with as
  many packets as fit.
- Expected: the first word of every packet at the ``fabC`` pins by
  cycle 22, at ``CLASS_ENTRIES`` 3 and at ``CLASS_ENTRIES`` 1.

6 Flow control
==============

6.1 Credits
-----------

The far transmitter sends only against credits, because the PCS cannot
be stalled. It needs both kinds in the table below, which are returned
on the transmit link layer interface (*Barberry-RXDL interface
specification*, section 5).

+--------+----------------+------------------+--------------------+----------------------+
| Credit | Unit           | Initial count    | Spent              | Returned             |
|        |                | per link         |                    |                      |
+========+================+==================+====================+======================+
| Hold   | One hold       | 64               | One per transfer   | When the entry is    |
|        | buffer entry   |                  |                    | read out toward      |
|        |                |                  |                    | realign              |
+--------+----------------+------------------+--------------------+----------------------+
| Class  | One word of    | 8 per class (the | ceil(k/4) for a    | When the word        |
|        | one class      | reserve), plus   | packet of k flits, | holding the packet's |
|        | queue          | lent credits     | all before its     | last flit leaves the |
|        |                |                  | header is sent     | class queue          |
+--------+----------------+------------------+--------------------+----------------------+

Discarded transfers return no hold credit. On a replay request the far
transmitter restores the hold credits of the transfers that it sent
against a credit from the replayed group on (section 7.2). Replayed packets spend no class
credits again. ``txN_class_credit`` carries up to 7 credits of a class
per cycle, and returns beyond that are carried to the next cycle.

6.2 Pool, lending and giveback
------------------------------

Of the 128 words of each class queue, 32 are the reserves of the four
links and 96 form a pool. For each class, class_ctrl lends one pool
credit per cycle, round robin, to the links that have sent a word of
that class within the last 64 cycles. A link alone in a class holds 104
credits once 96 cycles of lending have passed. Credits freed by a link's
packet return to that link, unless the link holds more than its reserve
in that class and has sent no word of it for 64 cycles. Those credits go
back to the pool.

Credits that a far transmitter holds unspent return through the giveback
field of the control flit (bits 63:48, 4 bits a class). A far
transmitter that has been idle in a class for 64 cycles and holds more
than its reserve gives back the excess, at most 15 credits of a class
per group, and the queue partition adds them to the pool when the group
is accepted. A far transmitter with no other traffic sends a group of
one transfer that holds only the control flit to carry them. Without the
giveback, lent credits would stay with an idle link, and the next link
in that class would run on its reserve at about 12% of line rate.

6.3 Hold credit loop
--------------------

The supported outside round trip is 24 cycles, from a credit at the
``txN`` pins to the far transmitter's use of it at the PCS pins
(*Barberry-RXDL interface specification*, section 5.4). In
eight-transfer groups at line rate each transfer is read out twelve
cycles after it is at the PCS pins (section 5), and shorter groups are
read sooner.

A transfer at the PCS pins in cycle t is read at edge t + 12. Its hold
credit is registered in tx_return at edge t + 13 and in the west column
at edge t + 14, and the far transmitter can spend it again in cycle
t + 38. One transfer per cycle therefore keeps 38 hold credits in
flight, and the other 26 of the 64 cover stalls of the read, such as a
grant round trip. The hold credits alone would carry an outside round
trip of 50 cycles.

6.4 Class credit loop and single-class rates
--------------------------------------------

A packet of one word whose transfer is at the PCS pins in cycle t is
read at edge t + 12 and leaves its class queue for the exit queue at
edge t + 18. Its credits are registered in class_ctrl at edge t + 19,
pass the station at t + 20, tx_return at t + 21 and the west column at
t + 22, and the far transmitter can spend them again in cycle t + 46. A
packet spread over several transfers holds its credits one cycle longer
for each further transfer. A link alone in a class holds 104 credits.
The table below gives the credits that a single-class stream needs in
flight at one transfer per cycle, from these loops. The loop column is
an upper estimate. The rates of two flits and more are derived, not
measured, and the 1-flit rate is measured by bench run single1.

============  =================  ===================  =================  ============  =================  =================
Packet flits  Packets per group  Transfers per group  Credits per cycle  Loop, cycles  Credits in flight  Rate
============  =================  ===================  =================  ============  =================  =================
1             31                 8                    3.88               46            178                56% (run single1)
2             15                 8                    1.88               47            88                 full
4             7                  8                    0.88               47            41                 full
5             6                  8                    1.50               48            72                 full
17            1                  5                    1.00               50            50                 full
============  =================  ===================  =================  ============  =================  =================

A stream of 1-flit packets spends a class credit per flit. At the
outside round trip of 24 cycles, from a far transmitter that sends a
group as soon as it holds credits for it, it is delivered at 56% of line
rate at ``CLASS_ENTRIES`` 3 and 41% at ``CLASS_ENTRIES`` 1 (bench run
single1, figure ``single1_flit_rate_pct``, seeds 1 to 3 alike). The rate
is counted in packet flits per cycle at the class port against 31 packet
flits in eight transfers, over 4,000 cycles after 500 cycles of
warm-up. The run fails below 50% at ``CLASS_ENTRIES`` 3 and below the
third of line rate that the sizing parameter allows at ``CLASS_ENTRIES``
1. The 41% is short of the 52% that half a word per cycle of full words
would give (section 6.5), and the limit of the 1-flit stream at one
entry is not traced.

Streams of two flits and more run at full rate. The 2-flit stream is the
tightest. It needs 104 credits at an outside round trip of about 32
cycles, and the supported 24 cycles leave about 8 cycles of margin. The
runs ``+test=single1`` and ``+test=single17`` stream 1-flit and 17-flit
packets (section 12.2). In the first phase of single1 the bench's far
transmitter holds a group back for up to 32 cycles to fill it, so that
phase runs below the rates above.

6.5 Output queues and the refill loop
-------------------------------------

Each slice output queue and each exit queue of ``CLASS_ENTRIES`` words
is refilled by an SRAM read over a three-cycle loop of read address,
read data register and queue write. A read is issued only when the queue
will have an entry free for it. Three entries therefore sustain a word
per cycle.

One entry alone would give a third of that, and at ``CLASS_ENTRIES`` 1
two further rules raise it to half. The slice admits a read of a class
while the one word ahead of it still waits to be sent, because that
word is in the output queue by the read's second stage. word_sender
sends that class first in the two cycles after the read, and only one
such read is in flight at a time, so the entry is free when the read's
word is written. The exit queue entry takes a bypassed word in the cycle
in which it is sent. class_ctrl then keeps the marks of the sent word in
a register of their own, because it loads the entry's marks one cycle
before the lanes load its data. A single class of longer packets on one
link gets about half of line rate (derived from these rules, not
measured), and a 1-flit stream 41% (section 6.4), which is accepted for the
lower end of the sizing parameter.

At ``CLASS_ENTRIES`` 1 the slice's read admission counts the flits
already in realign's carry and in its two read stages as the full words
they will fill, and not as an entry each. No short word of a class
closes while a read holds flits of that class, because those flits
belong to a packet that holds its grant and is not yet packed. The read
of a packet's next transfer therefore does not wait for flits that make
no full word. With two or three entries each read stage that holds
flits of a class counts as an entry. That meets the first-word bound
and keeps a sum of three counts off the read path.
At ``CLASS_ENTRIES`` 1 the rest of a partly read hold buffer entry
waits only for the classes of the flits that it still holds.

6.6 Fabric credits
------------------

Each class port starts with no fabric credits and spends one per word.
``fabC_ready`` is asserted once the port is out of reset, and the fabric
returns its initial credits only after it sees it. A credit that arrives
while ``fabC_ready`` is low is lost. The rates above assume that the
fabric holds enough credits to take a word per cycle.

7 Errors, replay and resets
===========================

7.1 Go-back-N replay
--------------------

A group fails on any condition of the *Barberry-RXDL interface
specification*, section 2.2, and a good group whose seq differs from the
expected number ``E`` is discarded as well. On the first discarded group
seq_check raises a replay request for ``E``, registered at edge 5 and at
the ``txN`` pins in cycle 6, and enters the replay wait. In the wait
every group is discarded until a good group with ``seq = E`` arrives.

The repeat counts its 64 cycles at the pins. A request at the pins in
cycle ``R`` leaves seq_check two cycles earlier, and a group whose last
transfer is at the PCS pins in cycle ``R + 64`` has its verdict
registered four cycles later. The timer therefore runs 70 cycles from
request to repeat, and its compare is registered one cycle ahead of the
repeat, so it adds no logic to the verdict path. The repeat is at the
pins in cycle ``R + 70`` unless a good group ``E`` has ended by cycle
``R + 64``.

On the request the far transmitter ends the group in progress at once
with a closing transfer, which needs no hold credit, because the slice
finds group boundaries only by control flits and a group held open for
want of a credit would delay the resend without bound. Counted from
cycle 0 of the failing group (section 5), and taking the supported
round trip for the request, the closing transfer is at the PCS pins in
cycle 30 and the last transfer of the resent group ``E`` by cycle 38,
32 cycles after the request. The interface specification requires it
by 40 cycles after the request (section 4.2), against the window of 64.
The repeat therefore fires only when a request or the resent group has
been lost or has failed.

A loss of every transfer for a while can leave the far transmitter with
no hold credit and no later group to expose the loss. It then sends a
probe, a closing transfer between groups, 64 cycles after its last
transfer (*Barberry-RXDL interface specification*, section 4.4). The
slice fails the probe like any group with a CRC error and requests the
replay. The far transmitter sends the probe only while a group ahead of
the group in progress is unacknowledged. A group resent after a closing
transfer is longer than its closed copy, so it can wait for hold credits
for more than 64 cycles with every group ahead of it accepted and
nothing lost.

7.2 Credits through a replay
----------------------------

Discarded transfers return no hold credit, whether they were written and
rolled back or never written. On a replay request the far transmitter
restores the hold credits of every transfer that it sent against a
credit since it last began to send group ``E``. Because the resend ends
within 40 cycles of the request and the repeat waits for 64, a repeated
request always finds group ``E`` lost or failed and restores no credit
twice. Closing transfers and probes spend no credit and restore none.
A probe ends only a group behind the oldest unacknowledged group, so
the request that it raises restores the credits of the copy it ended
with those of the groups ahead.
The restored credits are spent only after the closing transfer, since
the transfers of the closed group hold entries until its verdict and
the next group is written only after that verdict (section 3.3). The
slice returns a hold credit only for an entry read out, and it never
writes into a full buffer. Class credits are not touched by a replay,
because a discarded packet never reaches its class queue and its resent
copy spends nothing again.

7.3 Link initialization
-----------------------

The far end of a link is not reset with the core. On leaving reset each
slice holds ``txN_init_req`` high and discards every group until a good
group with ``init = 1`` and ``seq = 0`` passes. That group is accepted,
``E`` becomes 1 and ``txN_init_req`` falls. The far transmitter answers
the request by ending the group in progress with a closing transfer,
restarting its sequence at 0 and restoring 64 hold credits and the
reserve of 8 credits in each class. It never waits for a hold credit to
finish the group in progress, which after a reset could never come.
Discarded groups raise no replay request during initialization.
Transfers that were in flight at the reset, including a first transfer
that falls in the middle of a group, are discarded with their groups,
and their entries are free before the init group is written.

7.4 Resets
----------

``rst_n`` and ``ring_rst_n`` are asynchronous, active-low inputs. Their
minimum lengths and the effect of each reset alone are given below.

+----------------+--------------+----------------+------------------------------------------+
| Reset          | Domain       | Minimum low    | Effect of this reset alone               |
|                |              | time           |                                          |
+================+==============+================+==========================================+
| ``rst_n``      | ``clk``      | 16 ``clk``     | Clears all ``clk`` logic. The ring keeps |
|                |              | cycles         | forwarding frames, and requests to core  |
|                |              | (11.3 ns)      | registers are answered with the error    |
|                |              |                | status. Each slice requests link         |
|                |              |                | initialization on leaving reset. The     |
|                |              |                | fabric is reset with ``rst_n``.          |
+----------------+--------------+----------------+------------------------------------------+
| ``ring_rst_n`` | ``ring_clk`` | 4 ``ring_clk`` | Clears the ring node's ``ring_clk``      |
|                |              | cycles (16 ns) | logic, and frames inside the node are    |
|                |              |                | lost. Traffic keeps running and the      |
|                |              |                | counters keep counting.                  |
+----------------+--------------+----------------+------------------------------------------+

reset_ctrl synchronizes ``rst_n`` to ``clk`` with asynchronous assertion
and synchronous release, and sends it through the same number of
registers to all partitions and to the top's own logic. All levels thus
leave reset in the same cycle. The partitions' ``rst`` is a synchronous,
active-high input. Each clock gate's enable is forced on while its
domain's reset is asserted, because a synchronous reset needs clock
edges. With ``test_mode`` high the reset synchronizers are bypassed.

The ``clk`` logic needs only a few edges of reset, because the
distribution pipeline delays assertion and release alike. The reset
reaches every destination three ``clk`` edges after ``rst_n`` falls and
is released five edges after it rises, so each destination is held for
the low time plus two cycles. The deepest state to clear is the
``clk`` side of the ring crossing, which is cleared in one edge and
then ignores a request that is still raised until it is withdrawn. The
ring side learns of a core reset only because no answer arrives within
the node latency, and answers the request with the error status. A
length of 16 ``clk`` cycles (11.3 ns) clears the pipeline with margin
and spans more than two ``ring_clk`` periods, so a request raised
during the reset always meets the cleared ``clk`` side. The 4
``ring_clk`` cycles of ``ring_rst_n`` cover its two-stage release in the
ring node and one edge of the synchronous reset, with one cycle to
spare.

No port accepts a transfer while the logic behind it is in reset. A
slice discards all transfers while the core is in reset and until its
link initialization completes. ``fabC_ready`` is low while its port is
in reset, so the fabric returns no credits. The ring node takes no hop
while it is in reset.

8 Floorplan
===========

8.1 Outline
-----------

The die is a rectangle of about 2:1 with its long edges south and north.
Data enters on the south edge and leaves on the north edge. It is a
slicing floorplan of two tiers, in the sense of *Floor planning by
slicing trees and geometric programming (Vietnamese)*, with the slices
in the south tier and the queue partition in the north tier. The
partition outlines follow from the synthesized netlists at the 63%
partition utilization (section 8.2), and the channels, columns and
margins are fixed inputs of the floorplan. *Barberry-RXDL top
floorplan* derives the die from them.

The RTL is frozen, and the outline below is derived from the frozen
netlists. The table gives each region with its size.

=======================  =====================================================  ======================
Region                   Place                                                  Size
=======================  =====================================================  ======================
Slices 0 to 3            South tier, west to east, each above its own PCS pins  115.290 x 159.300 um
Channels between slices  Plain top channels                                     11.556 to 11.988 um
Station row              Between the tiers, full width                          15.660 um
Queue partition          North tier, over the slice tier                        519.264 x 67.500 um
West column              West end, transmit-side registers                      about 35 um wide
East column              East end, ring node, ring and test pins                about 14 um wide
South and north margins  Port stubs                                             6.48 um and 6.21 um
=======================  =====================================================  ======================

Each partition's core is sized from its synthesized cells, the growth of
its flops to scan flops and its macros at 63% (slice core 113.13 x
157.14 um, queue core 517.10 x 65.34 um), with a 1.08 um margin round
the core. Partition origins lie on a grid of 0.432 um in x and 2.16 um
in y, so that their pins fall on the top's M4 and M5 tracks, and the
channels take what is left of the queue's width up to their limit,
less one origin step. The die that results is 557.334 x 255.150 um,
142,204 um2, an aspect ratio of 2.18, with a keep-out of 1.08 um around
each partition.

The west column was first 12 um wide. At that width the transmit pins
shared 24.8 um of the south edge and overflowed the first global route
of the top (run top-1), and at 24 um they take 36.9 um of it and route
without overflow (run top-2). The station row was then made 2.16 um
taller, which keeps the aspect ratio at 2.18 and gives the row, where
the global route was most crowded, more room.

8.2 Area from utilization
-------------------------

A partition's area is its cell area and macro area together, divided by
the 63% utilization. Until the first synthesis the cell area takes an
assumed mean of 0.135 um2 a cell, which allows for the many 0.36 um2
scan flops of the wide registers. The macros are 8.36 x 28.0 um
(``fakeregfile_64x64``) and 8.36 x 33.6 um (``fakeregfile_128x64``). The
table below gives the result for the estimated cell counts.

=========  ======  =========  ==========  ===========  ==========  ===========
Partition  Cells   Cell area  Macro area  Area at 63%  First size  Utilization
=========  ======  =========  ==========  ===========  ==========  ===========
Slice      60,000  8,100 um2  2,107 um2   16,200 um2   16,200 um2  63%
Queue      60,000  8,100 um2  10,112 um2  28,910 um2   26,796 um2  68%
=========  ======  =========  ==========  ===========  ==========  ===========

The slice's first size matches the estimate. The queue partition's first
size holds about 50,000 cells at 63%. At the estimate of 60,000 cells it
needs a height of about 63 um at its full width of 462 um, which adds
about 5 um to the die height. The top's 25,000 cells take about
3,400 um2, well inside the station row, channels and columns.

8.3 Queue partition lanes
-------------------------

The queue partition is laid out in nine lane columns of about 51 um.
Lane k holds bits 64k+63 to 64k of the four class queues (one macro per
class), the crossbar mux of those bits, the exit queues of those bits
and, above it, the class ports' pins of lane k. Lane 8 holds the parity.
Only control runs along the partition, from class_ctrl and xbar_arbiter
in its middle. A crossbar that brought four 576-bit buses to one point
would need about 2,300 horizontal tracks inside a 58 um partition whose
macros block M1 to M4. In lanes, each slice's bus is spread over the
lanes on the top's M6 instead. The fabric class ports are therefore
interleaved by lane along the north edge, so that bits 64k+63 to 64k of
all four ports lie above lane k.

8.4 Slice
---------

In a slice, data flows north. The receive band with pcs_rx and crc_tree
lies at the south edge, the nine hold buffer macros form a row across
the middle, and realign, the output queues and word_sender lie in the
north band next to the north pins. Macros in both partitions are placed
by script in pairs, one R0 and one MY, so that the pins of each pair
(west edge, M4) face one shared channel. Block placement inside the
bands follows the wirelength costs of *Application-Specific Integrated
Circuits*, section 16.2, Placement.

8.5 Pins
--------

Pins are placed by edge as follows.

+--------+--------------------------------+------------------+----------------------------+
| Edge   | Top pins                       | Slice pins       | Queue pins                 |
+========+================================+==================+============================+
| South  | ``pcsN_*`` under slice N,      | ``pcs_*``,       | ``sqN_*`` in and ``qsN_*`` |
|        | ``clk`` at mid-south,          | ``tx_*``         | out, lane k under lane k,  |
|        | ``txN_*`` at the west end      |                  | ``clk`` in the middle      |
+--------+--------------------------------+------------------+----------------------------+
| North  | ``fabC_*``, by lane            | ``sq_*`` out,    | ``fabC_*``, lane k above   |
|        |                                | ``qs_*`` in,     | lane k                     |
|        |                                | ``clk``          |                            |
+--------+--------------------------------+------------------+----------------------------+
| East   | ``ring_*``, ``ring_clk``,      | ``scan_*``,      | ``scan_*``, ``rst``,       |
|        | ``rst_n``, ``ring_rst_n``,     | ``rst``,         | ``evt_*``                  |
|        | ``scan_en``, ``test_mode``,    | ``evt_*``        |                            |
|        | ``scan_in``, ``scan_out``      |                  |                            |
+--------+--------------------------------+------------------+----------------------------+

The top's signal pins are counted below.

=====  =======================================================  =====
Edge   Pins                                                     Count
=====  =======================================================  =====
South  ``pcsN_*`` (521 for each link)                           2,084
South  ``txN_*`` (97 for each link)                             388
South  ``clk``                                                  1
North  ``fabC_*`` (593 for each port)                           2,372
East   ring, ``ring_clk``, resets, test controls, 45 + 45 scan  131
=====  =======================================================  =====

The 388 transmit-side pins need more edge than the 24 um of the west
column, so they run from the west corner up to the PCS pins of slice 0.
*Barberry-RXDL top floorplan* (section 4) gives the placement rule and
the layers of each pin group.

8.6 Layers
----------

Partitions route on M1 to M5 only. The top routes signals up to M7, and
the H-tree shares M6 and M7 with the buses between the partitions. M8
and M9 carry power.

9 Clocks, modes and clock tree
==============================

9.1 Clocks
----------

The design has two clocks, whose names are fixed.

============  ===================  ===============================  =====  ==========================================
Clock         Port                 func                             shift  Tree
============  ===================  ===============================  =====  ==========================================
``clk``       ``clk`` (mid-south)  0.709 ns                         10 ns  H-tree to five taps, partition trees below
``ring_clk``  ``ring_clk`` (east)  4.0 ns, asynchronous to ``clk``  10 ns  Small tree in the top's east column
============  ===================  ===============================  =====  ==========================================

9.2 Modes and scan
------------------

Mode ``func`` is functional operation with ``scan_en`` and ``test_mode``
held at 0. In mode ``shift``, ``scan_en`` is 1, all scan flops shift,
all clock gates are open and both clocks run at 10 ns. All flops are
scan flops except the reset synchronizers. ASAP7 has no scan flop with
an asynchronous reset, so all functional logic uses a synchronous reset.
Clock gates use the kit's ICG cell through ``clock_gate``, with the test
enable on ``scan_en``.

Each level has its own chains, 45 in all, and no chain mixes clocks. The
chains by bit of ``scan_in`` and ``scan_out`` are listed below.

========  ============  ============
Chains    Level         Clock
========  ============  ============
0 to 7    ``u_slice0``  ``clk``
8 to 15   ``u_slice1``  ``clk``
16 to 23  ``u_slice2``  ``clk``
24 to 31  ``u_slice3``  ``clk``
32 to 39  ``u_queue``   ``clk``
40 to 43  top           ``clk``
44        top           ``ring_clk``
========  ============  ============

9.3 Clock tree
--------------

A scripted H-tree on M6 and M7 runs from the ``clk`` pin at mid-south
north through the channel between slices 1 and 2 to a root in the
station row, and from there to one tap per partition. A tap is the
partition's ``clk`` pin, on the edge that faces the station row. The
queue tap lies close to the root and the slice taps far from it, so the
queue branch carries added wire and the same buffer stages as the slice
branches. The tree script sizes the branches by Elmore delay, as in
*Iterative algorithms for Steiner trees with Elmore delay (Russian)*, so
that the five tap arrivals lie within 10 ps before extraction. The
routed top confirms it.

The budgets below hold at SS with 5% OCV.

==========================================  ========================================
Item                                        Budget
==========================================  ========================================
Clock pin to any tap                        at most 250 ps
Tap to the register leaves, all partitions  300 ps, all within a window of 30 ps
Macro clock pins                            up to 30 ps ahead of the register leaves
Insertion delay, pin to any sink            at most 650 ps, planned 550 ps
Skew within a partition                     60 ps
Skew across partitions and top              120 ps
Tap arrivals                                within 10 ps
==========================================  ========================================

The planned insertion delay is 250 + 300 = 550 ps, 100 ps inside the
limit. Within a partition the macro clock pins up to 30 ps early and the
register leaves within 30 ps give a skew over all sinks of at most
60 ps. Across partitions the 10 ps tap spread and the 30 ps leaf window
give 40 ps between registers, and an early macro clock pin adds up to
30 ps more, 70 ps in all against 120 ps.

The queue partition's tree, with 36 macros and the full die width, is
the slowest, so the slices are built to its insertion target rather than
to their own minimum. The early macro clock meets part of the macros'
input hold of 50 ps, and hold-fix buffers meet the rest. That hold
figure comes from the typical-only macro view, which is used at every
corner, and is an estimate. The top's own registers hang from the
H-tree's branch points with the same insertion target, in twelve
clusters along the station row and the two columns. Each cluster has a
buffer at its centre and leaf buffers of up to 16 registers, and delay
buffers ahead of the cluster buffer bring its register mean to the tap
arrival plus the partitions' insertion target (run top-2).

10 Power
========

Partitions have M1 and M2 rails and M5 straps over the logic and the
macros, and their power pins are the M5 straps. The top has a mesh on M8
and M9 over the whole die, joined to the partitions' M5 straps and to
the channels by via stacks, so that M6 and M7 stay free for signals and
the H-tree. The top is fed from bumps on a 40 um grid for each rail,
with VDD and VSS offset by 20 um. Each bump lands on the three 2 um M9
straps under its column, and its pins cover those straps for the 16 um
length of the pad. These pins are the power sources of the analysis. A drawn pad of 16 um
would break the kit's maximum width of M9. Each SRAM is modelled
at 2 mW, 144 mW for the 72 macros.

The static drop of 3% per rail is shared between the levels as below,
because a partition's drop adds to the top's.

===========================================  ====================
Level                                        Static drop per rail
===========================================  ====================
Each partition, from its M5 straps           1.0%
Top, from the bumps to the partition straps  2.0%
In all                                       3.0%
===========================================  ====================

11 Timing
=========

11.1 Targets
------------

The targets below hold at SS, 0.63 V and 100 C with 5% OCV. Hold is also
met at FF.

=====================  ==================================================
Target                 Value
=====================  ==================================================
Clock period           709 ps
Setup uncertainty      20 ps
Hold uncertainty       8 ps
SLVT cells             at most 35% of cells
Partition utilization  63%
Plain top channels     at most 12 um wide
Insertion delay        at most 650 ps
Skew                   60 ps within a partition, 120 ps across partitions
Tap arrivals           within 10 ps of each other
Hold buffers           under 7% of cell area
Static IR drop         3% per rail, each SRAM at 2 mW
Ack                    within 10 cycles of a group's last transfer
First word             within 22 cycles of its group's last transfer,
                       without contention
=====================  ==================================================

11.2 Port budgets
-----------------

Port budgets of the top count from the mean clock arrival at the port
registers.

=============================  =========  ========================  ============
Ports                          Mode       Input delay               Output delay
=============================  =========  ========================  ============
``pcsN_*``                     ``func``   250 ps
``fabC_*``                     ``func``   250 ps (``fabC_credit``)  390 ps
``txN_*``                      ``func``                             320 ps
``ring_in_*``, ``ring_out_*``  ``func``   40% of 4 ns               40% of 4 ns
every port                     ``shift``  40% of 10 ns              40% of 10 ns
=============================  =========  ========================  ============

Drivers are ``BUFx2_ASAP7_75t_R`` and loads 5 fF. Each top input and
output is registered in the top or in the partition right behind the
port. The partition budgets follow from these and from the station hops,
and *Barberry-RXDL partition timing budgets* derives them. The 512-bit
CRC tree and the crossbar are the deepest logic. The CRC tree is split
over two stages, and the crossbar is cut into lanes, four-to-one per
lane.

11.3 Hold-fix budget
--------------------

Hold-fix buffers must stay under 7% of the cell area. At the estimate of
325,000 cells and 0.135 um2 a cell the cell area is about 43,900 um2,
and 1% of it is about 6,000 buffers of 0.073 um2. The budget below sums
to 6.5%, which leaves 0.5% below the limit.

=====  ================================================  ======================================================  ================
Share  Where                                             Sites                                                   Buffers per site
=====  ================================================  ======================================================  ================
2.0%   Macro inputs                                      about 5,700 (data, addresses and enables of 72 macros)  about 2
2.0%   Slice-to-station and station-to-queue boundaries  about 5,100 (635 bits a slice, two hops)                about 2
2.0%   Elsewhere
0.5%   Reserve
6.5%   In all
=====  ================================================  ======================================================  ================

The write masks of the macros are tied and need no buffers. The boundary
hops are the risk, because their launch and capture clocks share only
the H-tree down to the root and OCV acts on the rest.

12 Verification
===============

12.1 Reference model and testbench
----------------------------------

The specification and a reference model come before the RTL. The
self-checking testbench of the top level is written from the
*Barberry-RXDL interface specification*, not from the RTL. Its
scoreboard predicts the words at the class ports and the outputs of the
transmit link layer interface from the PCS streams. Each link has a
far-end model that keeps the far transmitter's rules of sections 6 and 7
with an outside round trip of 24 cycles, and each class port has a
fabric model. The bench asserts the ack and first-word bounds on each
uncontended group, and each run ends with ``BENCH PASS`` or
``BENCH FAIL``. In every run the bench counts the hold buffer entries in
use at the pins and fails when a far end's hold credits, with those on
their way back to it, exceed the free entries.

12.2 Bench runs
---------------

A bench run carries a comma-separated list of tests, and the tests of a
list run in turn, each after both resets at their minimum lengths with
the bench rebuilt as at power-up. The sign-off runs are the eleven below.

====  =================================================================
Run   Tests
====  =================================================================
1     ``+test=workload``
2     ``+test=errors,replay_window``
3     ``+test=deadlock,grant_ahead,grant_ahead_all``
4     ``+test=stall``
5     ``+test=single1,single17``
6     ``+test=shared,class_share``
7     ``+test=ring,ring_spacing,ring_cut``
8     ``+test=resets``
9     ``+test=latency_classes,latency_spread,latency_groups``
10    ``+test=replay_late,window_loss,reset_midgroup,stalled_resend``
11    ``+test=random_start``
====  =================================================================

The tests are listed below.

=========================  ============================================================
Test                       Traffic and checks
=========================  ============================================================
``+test=workload``         All four links at full rate, each in a class of its own,
                           with packet lengths drawn from 1 to 17 flits. After
                           1,000 cycles of warm-up it measures 4,000 cycles and prints
                           ``single_class_rate_pct``, the lowest link's share of cycles
                           with an accepted transfer. A phase of 4-flit packets in one
                           class per link follows. The latency phase then sends lone
                           groups with the header in every transfer position and prints
                           ``ack_latency_cycles`` and ``first_word_latency_cycles``,
                           the largest seen. The run gives the activity for power.
``+test=errors``           CRC errors, wrong sequence numbers, each kind of malformed
                           group of the *Barberry-RXDL interface specification*
                           (section 2.2), lost replay requests, repeated errors in one
                           replay wait, and a discarded group directly ahead of the
                           resent group. At the end each far-end model must hold its
                           initial hold and class credits.
``+test=deadlock``         The streams of R5, R11 and R13 in *Barberry-RXDL design
                           review*. All packets must arrive.
``+test=stall``            One fabric class withholds its credits for 1,000 cycles
                           while the other classes carry traffic, whose rates must not
                           drop.
``+test=single1``          One link streams 1-flit packets in one class and prints
                           ``single1_rate_pct``, its share of cycles with a transfer,
                           then ``single1_flit_rate_pct`` from a far end that sends
                           each group as soon as it holds its credits (section 6.4).
``+test=single17``         One link streams 17-flit packets in one class and prints
                           ``single17_rate_pct``, full rate.
``+test=shared``           Two links share one class, then one goes idle. The other
                           must reach 104 credits through the giveback and the pool.
``+test=class_share``      Every link sends packets of 1 to 17 flits in every class,
                           at far-end round trips of 1, 8, 16 and 24 cycles. Over 4,000
                           cycles after 800 of warm-up the class ports must carry a
                           mean of at least 18% of cycles in words, and each port at
                           least 16%. It prints ``class_share_pct`` (the lowest port),
                           ``class_share_mean_pct``, and as figures only the lowest
                           port with 2 to 5 and with 16 flits.
``+test=ring``             Frames of each op to each register of the *Barberry-RXDL
                           interface specification* (section 10), frames for other
                           nodes, passing responses, unknown addresses and a clear in
                           the cycle of an event.
``+test=resets``           Each reset alone in mid-traffic and both together, at their
                           minimum lengths, in each cycle of a crossing between the
                           clocks, with an access at each port in the first cycle after
                           each reset ends. Each link must initialize against a far-end
                           model that is not reset, ``fabC_ready`` must rise before any
                           credit is returned, a credit sent while it is low must be
                           lost, and a first transfer that falls mid-group must be
                           discarded.
``+test=random_start``     The design starts from the simulator's random initial state,
                           the inputs toggle at random, and both resets are then
                           applied at their minimum lengths before traffic. It needs
                           the power-up reset, so it can only be the first test of a
                           list.
``+test=ring_spacing``     Frame pairs whose headers are 3 to 12 ``ring_clk`` cycles
                           apart, after a whole request and after writes cut short
                           after one and two hops. Only a pair 10 or more cycles apart
                           may have its second request answered. A refused request
                           must not lengthen the busy window, and unlisted, forwarded
                           and response frames must leave the node idle.
``+test=ring_cut``         Reads and writes cut short by a gap or by a new first hop
                           after one and two hops. Each must be answered with the
                           error status and its data hops unchanged, and a later read
                           must find SCRATCH and LINK0_GROUPS unchanged.
``+test=replay_window``    A group with a bad CRC on link 0, resent so that it is at
                           the PCS pins 59 to 65 cycles after the replay request.
                           Only the group at 65 may be preceded by a repeat. Without a
                           resend the first two repeats must come in the cycles of the
                           *Barberry-RXDL interface specification* (section 4.2).
``+test=latency_classes``  Lone groups of one to eight transfers from an idle block,
                           each holding packets of two to four classes in turn with
                           gaps of up to two slots. Every first word must meet the
                           22-cycle bound. It prints
                           ``classes_first_word_latency_cycles``.
``+test=latency_spread``   The latency phase, then lone packets from each header slot
                           of a group's first transfer to each slot of its last, over
                           two to five transfers. Every first word must meet the
                           22-cycle bound. It prints
                           ``spread_first_word_latency_cycles``, and ``make
                           latency-entries1`` runs it at ``CLASS_ENTRIES`` 1.
``+test=latency_groups``   Lone groups from an idle block of one to four packets of one
                           to four classes in turn, 1 to 4 flits long with gaps of up
                           to two slots, in one to eight transfers, held to the
                           22-cycle bound where the *Barberry-RXDL interface
                           specification* (section 7) gives it, then groups of 5 to 16
                           packets, measured only. It prints
                           ``groups_first_word_latency_cycles`` and
                           ``large_groups_first_word_latency_cycles``, and ``make
                           latency-entries1`` runs it at ``CLASS_ENTRIES`` 1.
``+test=grant_ahead``      The stream of *Barberry-RXDL protocol models* (section 5.5)
                           on links 0 and 1 in the same cycles, at eight slot layouts.
                           All packets must arrive in order and the bench must drain.
``+test=grant_ahead_all``  All four links at once, each a group of four to eight
                           packets whose classes come in a different order on every
                           link. All packets must arrive in order.
``+test=replay_late``      Links 1 to 3 stream classes 1 and 2, and link 0 sends mostly
                           class 0 with one hold credit per transfer, so that its far
                           end stalls in mid-group. One-transfer groups fail until
                           three requests have found the far end short of credits in
                           mid-group. Each error must raise exactly one request, the
                           resent group must end within 40 cycles of the request, and
                           every packet must arrive once.
``+test=window_loss``      Link 0 streams 7-flit packets of class 1 at an outside
                           round trip of 12 cycles, and every group it sends for 300
                           cycles is lost. Its probes must bring the first group after
                           the loss in within 128 cycles, every later packet must
                           arrive once and the counters must match.
``+test=reset_midgroup``   A 16-cycle core reset while link 0's far end, on the
                           contended traffic of ``replay_late``, holds no hold credit
                           in mid-group. Link 0 must initialize within 500 cycles of
                           the release.
``+test=stalled_resend``   Links 1 to 3 stream classes 1 and 2. Link 0, at an outside
                           round trip of 4 cycles, sends groups of 1-flit packets of
                           classes 1 and 2, whose reads wait for grants, fills its
                           buffer to 6 free credits, then fails a one-transfer group
                           with the next group in progress. The resent copy of that
                           next group must wait 64 cycles or more for hold credits
                           with no probe, the error must raise exactly one request, and
                           every packet must arrive once. With ``+former_probe`` the
                           far-end model uses the former probe trigger and the test
                           fails.
=========================  ============================================================

The workload's figures are held to the limits of the specification:
``single_class_rate_pct`` at least 98, ``ack_latency_cycles`` at most 10
and ``first_word_latency_cycles`` at most 22. Counter saturation at
0xFFFFFFFF takes 2^32 events and is not simulated.

12.3 Protocol models
--------------------

Go-back-N replay is a main job of the block, so it is model-checked in
Murphi before seq_check and hold_buffer are written. The message model
covers the far transmitter and this receiver with corrupted and lost
groups, lost replay requests, link initialization and both kinds of
credit, and two links with two class arbiters under the ownership rules
of section 4. Its recovery stream adds a far transmitter short of hold
credits, a loss of every transfer for a while and a core reset in
mid-group. The slice pipeline model covers the slice cycle by cycle,
with the write, committed and read pointers, the verdict delay, the
released-packet list and output queue stalls. Each counterexample
becomes a bench case. *Barberry-RXDL protocol models* describes the
models, what they leave out and what their writing decided.

12.4 Other checks
-----------------

A scan shift simulation shifts a pattern through each of the 45 chains
in mode ``shift`` and compares it at ``scan_out``. A short four-state
simulation of the netlist checks that no control output of the top is
unknown after reset, with reset asserted while the clock gates are off.
The project's own scripts also cover flat timing across the hierarchy
with extracted parasitics, the tap arrivals, skew over all sinks of each
partition, the hold-buffer share on the routed top and the other targets
of section 11 that the sign-off command does not measure. A check in CI
holds the placed design to the floorplan and scan targets (utilization,
keep-outs, pin sides, macro orientation, chains and routing layers).

12.5 Sign-off levels
--------------------

Each level has its own sign-off configuration with the limits of the
specification, as below.

==============  ==================  =============================================
Level           Signed off as       Holds
==============  ==================  =============================================
``rxdl_slice``  hardened partition  one slice with its nine macros
``rxdl_queue``  hardened partition  the queue partition with its 36 macros
``rxdl``        top                 stations, west and east columns, ring node,
                                    H-tree and power mesh, with the partitions as
                                    blocks
==============  ==================  =============================================

A level is signed off only when the sign-off command gives
``SIGNOFF PASS`` for it. The design is signed off when one rebuild from
a clean checkout gives ``SIGNOFF PASS`` at every level and the project's
own scripts pass. Until then each miss stands in the pending list with
its figure.
