.. ----------------------------------------------------------------------
.. interface.rst
.. Ports, formats, protocols and registers of Barberry-RXDL
.. ----------------------------------------------------------------------

=====================================
Barberry-RXDL interface specification
=====================================

1 Overview
==========

Barberry-RXDL receives four links of a scale-up port. Each link's PCS
delivers one 512-bit transfer per cycle of the core clock ``clk``
(709 ps). The block checks each replay group, holds its flits until the
group passes, returns acks and credits to the local transmit link layer,
and delivers packets in 512-bit words on four credit-based class ports
toward the fabric. A register ring on ``ring_clk`` reads the block's
counters.

Every behaviour a testbench can observe at the pins of the top level
``rxdl`` is given here. Section 9 gives the partition ports, which the
top connects through pipeline stations.

2 Data formats
==============

2.1 Transfers and flits
-----------------------

A transfer holds four 128-bit flit slots. Slot ``s`` is
``data[128*s+127:128*s]`` and its kind is ``kind[2*s+1:2*s]``. Slot 0 is
first in stream order. The kind codes are given in the table below.

=====  =========  ==========================================
Code   Kind       Meaning
=====  =========  ==========================================
0      idle       Empty slot, ignored
1      header     First flit of a packet
2      data       Data flit of the current packet
3      control    Last slot of a replay group (slot 3 only)
=====  =========  ==========================================

A packet is one header flit followed by ``n`` data flits, with ``n``
from 0 to 16. Its flits are contiguous in the stream. Idle slots may
stand only between packets, and a packet never spans two replay groups.
The header flit has the fields below. All other header bits, and all
bits of a data flit, are payload and are delivered unchanged.

=========  ==========  ==========================================
Bits       Field       Meaning
=========  ==========  ==========================================
1:0        class       Class of the packet, 0 to 3
6:2        length      Number of data flits ``n``, 0 to 16
127:7      payload     Delivered unchanged
=========  ==========  ==========================================

2.2 Replay groups and the control flit
--------------------------------------

A replay group is one to eight consecutive transfers. Its last transfer
carries a control flit in slot 3, and no other slot of the group is a
control flit. A group ends only at a control flit in slot 3. The control
flit has the fields below.

=========  ==========  ==========================================
Bits       Field       Meaning
=========  ==========  ==========================================
31:0       crc         Group CRC (section 2.3)
39:32      seq         Group sequence number, modulo 256
40         init        Link initialization group
47:41      reserved    Sent as 0, ignored
63:48      giveback    Four 4-bit counts, class ``c`` in
                       ``63-4*(3-c)`` down, i.e. bits
                       ``48+4*c+3:48+4*c``: class credits that the far
                       transmitter returns to the pool (section 5.3)
127:64     remote      The far end's acks and credit returns for the
                       local transmit link layer, passed unchanged to
                       ``txN_remote``
=========  ==========  ==========================================

A group fails, and is discarded with every transfer in it, when any of
the following holds:

- the computed CRC differs from ``crc``,
- a control flit stands in slot 0, 1 or 2 (it does not end the group),
- the group has more than eight transfers,
- a packet is open at the control flit, or a data flit arrives with no
  open packet, or a header arrives inside an open packet,
- the hold buffer has no free entry for one of its transfers.

A group that does not fail is a good group. A good group is accepted
only if its ``seq`` equals the expected sequence number (section 4).

2.3 CRC
-------

The CRC is CRC-32 with the polynomial 0x04C11DB7, initial value
0xFFFFFFFF, no bit reflection and no final inversion (the CRC-32/MPEG-2
parameters). It runs over the group's transfers in order. Each transfer
contributes the 520-bit message ``{kind[7:0], data[511:0]}``, most
significant bit first, with ``data[415:384]`` (the ``crc`` field of the
control flit) taken as zero in the group's last transfer.

2.4 Words
---------

Words leave on the class ports and cross between partitions in the same
format. A word holds up to four flits of one class, in slots 0 up, with
the byte parity of each byte beside them.

=============  ======  ===================================================
Field          Bits    Meaning
=============  ======  ===================================================
data           512     Slot ``s`` in ``data[128*s+127:128*s]``
parity         64      ``parity[i]`` is the XOR of ``data[8*i+7:8*i]``
slot_valid     4       Slots that hold a flit, always slots 0 to ``k-1``
sop            4       Slot holds a header flit
eop            4       Slot holds the last flit of its packet
link           2       Link the packet arrived on (class ports only)
=============  ======  ===================================================

A word may end one packet and start the next packet of the same class
from the same link. The packing and flush rules are in section 6.

3 Top-level ports
=================

All signal ports are synchronous to ``clk`` except the ring ports
(``ring_clk``), the two resets and the test controls. ``N`` is the link,
0 to 3, and ``C`` the class, 0 to 3.

3.1 Clocks, resets and test
---------------------------

==============  =====  ====  ==============================================
Port            Width  Dir   Function
==============  =====  ====  ==============================================
clk             1      in    Core clock, 709 ps
rst_n           1      in    Core reset, asynchronous, active low
ring_clk        1      in    Ring clock, 4 ns, asynchronous to ``clk``
ring_rst_n      1      in    Ring reset, asynchronous, active low
scan_en         1      in    Scan shift enable, 0 in functional mode
test_mode       1      in    Test mode, 0 in functional mode
scan_in         45     in    Scan chain inputs
scan_out        45     out   Scan chain outputs
==============  =====  ====  ==============================================

Chains 0 to 7 belong to slice 0, 8 to 15 to slice 1, 16 to 23 to
slice 2, 24 to 31 to slice 3, 32 to 39 to the queue partition, 40 to 43
to the top's ``clk`` registers and 44 to its ``ring_clk`` registers.

3.2 PCS receive interface, per link
-----------------------------------

==============  =====  ====  ==============================================
Port            Width  Dir   Function
==============  =====  ====  ==============================================
pcsN_valid      1      in    A transfer is present this cycle
pcsN_kind       8      in    Slot kinds (section 2.1)
pcsN_data       512    in    Slot data
==============  =====  ====  ==============================================

The PCS cannot be stalled. The far transmitter sends only against hold
credits (section 5.1).

3.3 Transmit link layer interface, per link
-------------------------------------------

Every output is a registered, one-cycle pulse unless stated otherwise.
``txN_ack_seq``, ``txN_replay_seq`` and ``txN_remote`` hold their last
value between the pulses that load them. A core reset does not clear
them, so after power-up and after a core reset their value is undefined
until the first pulse that loads each of them.

===================  =====  ====  =========================================
Port                 Width  Dir   Function
===================  =====  ====  =========================================
txN_ack_valid        1      out   A group was accepted
txN_ack_seq          8      out   Its sequence number
txN_replay_req       1      out   Replay request
txN_replay_seq       8      out   Sequence number to replay from
txN_init_req         1      out   Level: link initialization requested
txN_hold_credit      1      out   One hold buffer entry was freed
txN_class_credit     12     out   Class credits returned this cycle,
                                  3 bits per class, class ``c`` in
                                  bits ``3*c+2:3*c``
txN_remote_valid     1      out   ``txN_remote`` carries a new value
txN_remote           64     out   ``remote`` field of an accepted group
===================  =====  ====  =========================================

3.4 Fabric class ports, per class
---------------------------------

==================  =====  ====  ==========================================
Port                Width  Dir   Function
==================  =====  ====  ==========================================
fabC_valid          1      out   A word is sent this cycle
fabC_data           512    out   Word data
fabC_parity         64     out   Word byte parity
fabC_slot_valid     4      out   Word slot marks (section 2.4)
fabC_sop            4      out
fabC_eop            4      out
fabC_link           2      out   Source link of the word's flits
fabC_ready          1      out   Level: the port is out of reset
fabC_credit         1      in    One word credit returned by the fabric
==================  =====  ====  ==========================================

The port sends a word only while it holds a credit, and spends one per
word. It starts with no credits. The fabric returns its initial credits
only after it sees ``fabC_ready`` high, and a credit that arrives while
``fabC_ready`` is low is lost. Along the north edge the pins are ordered
by lane (section 8 of the implementation plan), so that bits
``64*k+63:64*k`` of all four ports lie above lane ``k`` of the queue
partition, with ``parity`` as lane 8.

3.5 Register ring
-----------------

==================  =====  ====  ==========================================
Port                Width  Dir   Function
==================  =====  ====  ==========================================
ring_in_valid       1      in    A hop is present
ring_in_first       1      in    The hop is the first of a frame
ring_in_data        16     in    Hop data
ring_out_valid      1      out
ring_out_first      1      out
ring_out_data       16     out
==================  =====  ====  ==========================================

4 Link receive behaviour
========================

4.1 Normal operation
--------------------

The slice tracks the expected sequence number ``E``. A good group with
``seq = E`` is accepted: its transfers are released in order toward the
class ports, ``E`` advances by one, ``txN_ack_valid`` pulses with
``txN_ack_seq = seq``, and ``txN_remote_valid`` pulses in the cycle of
``txN_ack_valid`` with the group's ``remote`` field. The ack reaches the pins at most 10 cycles after the
cycle in which the group's last transfer is at the PCS pins (6 cycles
as planned).

4.2 Errors and go-back-N replay
-------------------------------

A failed group, or a good group with ``seq`` other than ``E``, is
discarded with all its transfers. If no replay is outstanding, the
slice then pulses ``txN_replay_req`` with ``txN_replay_seq = E`` and
enters the replay wait. In the replay wait every group is discarded
until a good group with ``seq = E`` arrives, which is accepted and ends
the wait. Only the first discarded group of a wait raises a request.

A request that is lost, or whose resent group is lost, is repeated.
For a request at the pins in cycle ``R`` the repeat is at the pins in
cycle ``R + 70``, unless the wait has ended by then. A good group with
``seq = E`` whose last transfer is at the PCS pins in cycle ``R + 64``
or earlier ends the wait in time and prevents the repeat. A group that
ends in cycle ``R + 65`` or later is accepted after the repeat has been
sent. Discarded groups in the wait neither prevent nor delay the repeat,
and each repeat starts the next 70-cycle interval.

The far transmitter answers a replay request for ``E`` in the three
steps below.

1. If a group is in progress, it ends that group at once with a closing
   transfer (section 4.4).
2. It restores the hold credits of every transfer that it has sent
   against a hold credit since it last began to send group ``E``.
3. It resends from group ``E`` on, sending nothing else before the
   resent group ``E``. Each group is resent whole, with its ``seq`` and
   the contents of its first copy, and spends hold credits as a new
   group does.

For a request at the ``txN`` pins in cycle ``R``, the last transfer of
the resent group ``E`` must be at the PCS pins by cycle ``R + 40``.
The group ``E`` of a request that is answered lies ahead of the group in
progress, so its last copy was sent whole, and step 2 restores at least
the credits that its resend spends. At the supported round trip
(section 5.4) the far transmitter's first transfer after the request,
the closing transfer if there is one, is at the PCS pins by cycle
``R + 24``, and group ``E`` ends by cycle ``R + 32``. A repeat therefore
follows only a lost request or a lost or failed resend, and no request
restores a credit twice. The transfers of
a copy that a probe ended are among those that step 2 restores, because
a probe ends only a group that follows group ``E`` (section 4.4).

A request for the group in progress, or for the group that the far
transmitter would send next as a new group, is ignored and restores no
credit. A request for the group in progress comes only from a fault
that ended a group inside it at the slice, so that copy fails anyway,
and ignoring it keeps a resend from waiting for hold credits that the
restore of a partial copy would not give. The repeat 70 cycles later
finds the group sent whole.

Restored credits are never spent on the copy of a group that was in
progress at the request, because the slice holds its transfers in the
buffer until its verdict. That copy ends with the closing transfer. The slice writes the first transfer of a group only after the
verdict of the group before it, so from the transfer after the closing
transfer on the restored credits match free entries. The slice returns
hold credits only for entries read out toward the class ports, never
for discarded ones.

4.3 Link initialization
-----------------------

``txN_init_req`` is high while the core is in reset, from the fifth
``clk`` edge after ``rst_n`` falls.
After a core reset each slice holds ``txN_init_req`` high and discards
every group until a good group with ``init = 1`` and ``seq = 0``
arrives. That group is accepted, ``E`` becomes 1 and ``txN_init_req``
falls. Outside initialization the ``init`` bit is ignored. Discarded
groups raise no replay request during initialization.

The far transmitter answers an init request by ending the group in
progress at once with a closing transfer (section 4.4). It then restarts
its sequence at 0 with the init group, sets its hold credits to 64 and
its class credits to the reserve of section 5.2, and keeps no group from
before the restart for replay. The slice discards the closing transfer
and everything sent before it, and frees their entries before it writes
the init group, so the 64 credits match the empty buffer. While
``txN_init_req`` stays high, the far transmitter repeats this restart
whenever 64 cycles pass without an ack of its init group, so that a lost
or corrupted init group costs only time.

4.4 Closing transfers and probes
--------------------------------

A closing transfer ends a group early and makes it fail. It holds a
control flit in slot 3 and idle slots 0 to 2. Its ``crc`` field is the
bitwise inverse of the CRC that section 2.3 gives for the group it ends,
the closing transfer included, so the check never passes. Its ``seq``
and ``init`` fields are those of the group it ends, and ``giveback`` and
``remote`` are 0. The slice discards the group with the closing
transfer. A closing transfer is sent without a hold credit and restores
none. The far transmitter keeps no copy of it, and sends the group that
it ended again only whole, from its first transfer.

A probe is a closing transfer sent when no group is in progress, so it
fails alone. Its ``seq`` is that of the next new group. After its init
group has been acknowledged, the far transmitter sends a probe whenever
64 cycles have passed since its last transfer while a group ahead of
the group in progress, or ahead of the group that it will send next, is
not acknowledged. If a group is in progress at that time, the probe is a
closing transfer for it. The slice discards the probe and, if no replay
is outstanding, requests a replay of ``E``. By then every transfer sent
before the probe has been judged and its ack has come back (sections
4.1 and 5.4), so the groups from ``E`` on are exactly those that the
slice has not accepted, and ``E`` lies ahead of any group that the probe
ends. A probe thus finds a loss that no later group exposes, also when
the far transmitter has no hold credit left.

The group in progress and the group to be sent next never count, even
when a closing transfer has ended an earlier copy of them. Such a group
is longer when sent whole than the copy that was ended, so its resend
can wait for hold credits for more than 64 cycles with nothing lost. A
probe there would end a copy of group ``E`` itself, and the request that
it raises would restore only the credits of that copy or meet a later
copy of the group.

5 Flow control
==============

5.1 Hold credits
----------------

Each link's hold buffer has 64 entries of one transfer each. The far
transmitter starts with 64 hold credits and spends one for every
transfer except closing transfers and probes (section 4.4).
``txN_hold_credit`` pulses once for every entry read out. A transfer
that arrives with the buffer full fails its group, which for a closing
transfer or a probe is the intended result. Credits that a replay
restores are spent as section 4.2 gives.

The entries are interchangeable. A sequence of groups sent to an idle
link gives the same ``txN_hold_credit`` pulses and the same words on
the class ports, in the same cycles counted from its first transfer,
whichever entries it is written to, provided that the link's last word
before it was of the same class (section 9.1). A link is idle here when
every entry is read out, every packet it has sent is delivered and its
classes are released, and the other links are idle too.

5.2 Class credits
-----------------

Each class queue holds 128 words. The far transmitter of each link
starts with 8 credits per class (its reserve) and spends
``ceil((n+1)/4)`` credits of the packet's class for a packet of ``n``
data flits, all before it sends the header. Replayed packets spend no
class credits again. When the word holding a packet's last flit leaves
its class queue toward the exit queue, the packet's ``ceil((n+1)/4)``
credits are freed, and returned to the packet's link unless they go to
the pool (section 5.3). ``txN_class_credit`` carries up to 7 credits a
class per cycle, and returns that are due in one cycle beyond that are
carried to the next.

5.3 Credit pool
---------------

96 credits of each class queue form a pool. Per class, the queue
partition lends one pool credit per cycle, round robin, to a link that
has sent a word of that class within the last 64 cycles. Freed credits
of a link that holds more than its reserve in that class, and has sent
no word of it for 64 cycles, go back to the pool instead of to the link.
A far transmitter that has been idle in a class for 64 cycles and holds
more than its reserve returns the excess, at most 15 a class in one
group, in the ``giveback`` field of its next group, and it is added to
the pool when that group is accepted. A far transmitter with nothing
else to send then sends a group of one transfer that holds only the
control flit. A link alone in a class can therefore hold 104 credits.
Freed credits of an idle link go to the pool only down to its reserve,
so that a link never falls below the five credits that a 17-flit packet
needs.

5.4 Supported round trip
------------------------

The block supports an outside credit round trip of 24 cycles, from a
credit at the ``txN`` pins to the far transmitter's use of it at the
PCS pins. At that round trip one link sustains a transfer per cycle in a
single class for packets of two flits and more. A stream of 1-flit
packets spends a class credit per flit. From a far transmitter that
sends a group as soon as it holds credits for it, such a stream is
delivered at 56% of line rate in packet flits per cycle at
``CLASS_ENTRIES`` 3 and 41% at ``CLASS_ENTRIES`` 1 (bench run single1,
figure ``single1_flit_rate_pct``). Line rate is 31 packet flits in eight
transfers.

6 Class ownership, packing and order
====================================

6.1 Ownership
-------------

Each class queue takes words from one link at a time. A link requests a
class and may send words of it once granted. It keeps the class while
it streams and releases it with its last word, at a packet end, when
another link waits for that class, or after holding it idle for 16
cycles. A link never releases a class while a packet of that class that
holds its grant is not yet sent in full, and idle cycles are counted
only while no such packet waits. While another link waits, the link's
further packets of the class no longer take its grant, and it releases
the class with the word that ends the last packet that holds it. The
queue grants the next requesting link, round robin from the last owner,
in the cycle in which the release arrives. Packets therefore never
interleave in a class queue, and the words of one link's packets of one
class leave in stream order.

Packets take their grants in stream order. A packet holds its grant once
every packet before it on the link holds one and its class is granted to
the link in that cycle, or is owned by the link without a yield.

A link requests every class that a packet of its stream needs and that
it neither owns nor has requested. It sends at most one request per
cycle and has at most one request outstanding per class. A header is
requested for from the cycle after its transfer is written to the hold
buffer, before the group's verdict. The classes of one group are
requested in the order of their first headers.

A class can thus be granted before the packet that needs it holds its
grant, or for a group that is then discarded. Such a class holds no
packet, and the link releases it on a yield or after 16 idle cycles like
an idle class. A link keeps a class against a yield only for packets that
hold their grant, and these are a prefix of its stream, so no two links
can wait for each other's classes.

A class that the link has owned under a yield is contended for that
link until no header of its stream waits for a grant and no group is
being written. A contended class is requested only when it is the class
of the link's first packet without a grant, since a grant ahead of its
packet would be released again on the next yield. An idle link has no
contended class, so the classes of a group are requested at once.

Ownership passes at packet boundaries only, so a class that every link
sends in changes owner after nearly every packet. Each packet of another
link then waits for a release and a new grant. With every link sending
in every class, each class carries about 20% of words (run bench-2).
This specification bounds the rate of one link in one class only
(section 5.4).

6.2 Packing and flush
---------------------

Each link packs the accepted flits of each class into full words. A
word is sent short, with fewer than four flits, only when its last flit
ends a packet and no further flit of its class has been accepted, or
when another link waits for the class and the word's last flit ends the
last packet that holds the grant. In that second case the link releases the class with that word.

6.3 Order
---------

Within one class and one link, packets leave on the class port in the
order they arrived. Packets of different links in one class leave in
the order of their grants. No order holds between classes.

7 Latency
=========

The bounds below count from cycle 0, the cycle in which a group's last
transfer is at the PCS pins, with no other traffic and the classes
unowned.

================================  =====  =======
Event                             Bound  Planned
================================  =====  =======
Ack at ``txN_ack_valid``          10     6
First word at ``fabC_valid``      22     20
================================  =====  =======

A packet's first word comes within this bound plus one cycle for each
word of its group that leaves the link before it, two at
``CLASS_ENTRIES`` 1.

With the class owned by the same link, the first word comes no later.
When the class queue already holds words, the bound does not apply.

8 Resets and test modes
=======================

8.1 Core reset
--------------

``rst_n`` must be held low for at least 16 ``clk`` cycles. Its
assertion takes effect asynchronously at the reset synchronizer, and
its release is synchronized to ``clk`` and reaches every partition and
the top's own logic in the same cycle. While the core is in reset
``fabC_ready`` is low, and until each slice's link initialization
completes no transfer is accepted and no word is sent. ``fabC_ready``
rises when the queue partition leaves reset and does not wait for link
initialization. A core reset alone
leaves the ring forwarding frames, and requests to core registers
(section 10.2) are answered with the error status. A request already raised when the core
leaves reset is ignored.

Traffic before a core reset leaves no trace after it. The same inputs
on the PCS and class ports, in the same cycles after the release, give
the same ``txN`` and ``fabC`` outputs as after power-up, except the
held values of section 3.3 before their first pulse.

8.2 Ring reset
--------------

``ring_rst_n`` must be held low for at least 4 ``ring_clk`` cycles. It
clears the ring node's ``ring_clk`` logic, and frames inside the node
are lost. The node takes a hop at ``ring_in`` from the third
``ring_clk`` edge after ``ring_rst_n`` rises, and hops before it are
dropped. A ring reset alone leaves traffic running and the counters
counting.

8.3 Test controls
-----------------

With ``scan_en`` high every scan flop shifts and every clock gate is
open. With ``test_mode`` high the reset synchronizers are bypassed, so
that ``rst_n`` and ``ring_rst_n`` reach the logic directly.

9 Partition ports
=================

9.1 Link slice ``rxdl_slice``
-----------------------------

The slice has ``clk``, ``rst`` (synchronous, active high),
``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]``, the PCS ports
``pcs_valid``, ``pcs_kind`` and ``pcs_data``, and the transmit ports
``tx_*`` with the names and meanings of section 3.3 without the link
number. Its other ports are given in the table below.

===================  =====  ====  =========================================
Port                 Width  Dir   Function
===================  =====  ====  =========================================
sq_valid             1      out   A word is sent
sq_class             2      out   Its class
sq_data              576    out   Data in 511:0, parity in 575:512
sq_slot_valid        4      out   Word slot marks
sq_sop               4      out
sq_eop               4      out
sq_release           4      out   Pulse: the class is released, after
                                  this cycle's word if any
sq_request_valid     1      out   Pulse: a class is requested
sq_request_class     2      out   The requested class
sq_giveback_valid    1      out   Pulse: an accepted group's giveback
sq_giveback          16     out   Its ``giveback`` field
qs_grant             4      in    Pulse: the class is granted
qs_yield             4      in    Level: another link waits for the class
qs_class_credit      12     in    Class credits for this link
evt_group_ok         1      out   Pulse: a group was accepted
evt_crc_error        1      out   Pulse: a group failed
evt_seq_error        1      out   Pulse: a good group had a wrong ``seq``
evt_replay           1      out   Pulse: a replay request was sent
evt_init_done        1      out   Level: link initialization complete
evt_replay_wait      1      out   Level: in the replay wait
===================  =====  ====  =========================================

The slice sends at most one word a cycle on ``sq_*``. Owned classes that
hold a word are served round robin in rising class order, starting from
the class after the one whose word was sent last.

9.2 Queue partition ``rxdl_queue``
----------------------------------

The queue partition has ``clk``, ``rst``, ``scan_en``, ``scan_in[7:0]``
and ``scan_out[7:0]``, the class ports ``fabC_*`` of section 3.4, and
for each link ``N`` the inputs ``sqN_*`` and outputs ``qsN_*`` with the
names, widths and meanings of section 9.1. Its events are
``evt_word[3:0]``, a pulse for each word sent on class port ``C``.

9.3 Top-level logic
-------------------

The top registers every ``sq`` and ``qs`` bus once in a station, and
registers the ``tx`` outputs in its west column. Slices, queue and
stations leave reset in the same cycle.

10 Registers
============

10.1 Ring frames
----------------

A frame is three consecutive hops, the first marked by ``ring_in_first``:
a header, then the upper and the lower 16 bits of a 32-bit data word.
The header has the fields below.

=========  ==========  ==================================================
Bits       Field       Meaning
=========  ==========  ==================================================
15:14      op          0 read, 1 write, 2 read response, 3 write response
13:10      hops        Nodes still to pass before the target
9          error       Response only: the access was not performed
8:0        address     Register word address
=========  ==========  ==================================================

A frame's three hops arrive in consecutive cycles. A gap or a new
first hop ends a frame early, and a request cut short is answered with
the error status and not performed. The node forwards every hop with a
fixed latency of 8 ``ring_clk`` cycles. A request with ``hops`` above 0
leaves with ``hops`` one lower. A request with ``hops = 0`` is
consumed, and its response leaves in the same three hops: the op
becomes the response op, the data hops carry the register's value for a
read or repeat the written value for a write, and ``error`` is set when
the address is not listed below, the core is in reset, the core did not
answer within the node latency, or the node is still busy with an
earlier request. With the error status the data hops pass unchanged.
Responses and hops with ``ring_in_valid`` low pass unchanged.

Two requests to one node must have their headers at least 10
``ring_clk`` cycles apart. A request to a listed address that finds the
node idle makes it busy for 10 ``ring_clk`` cycles from its header,
whatever its outcome. Other requests leave it as it was.

10.2 Register map
-----------------

Every register of the map is a core register, and ID and SCRATCH are
refused during a core reset like the counters. Counters are 32 bits
wide, count events of the ``clk`` domain and stop
at 0xFFFFFFFF. A write to a counter clears it, whatever the data. An
event in the cycle of a clear is counted after it, so the counter reads
1. A read returns the counter's value in the ``clk`` cycle in which the
request is taken, before that cycle's event. Writes to read-only
registers are answered without error and change nothing.

===========  ===================  ====  ======================================
Address      Name                 Type  Function
===========  ===================  ====  ======================================
0x000+4N     LINKN_GROUPS         RC    Groups accepted on link N
0x001+4N     LINKN_CRC_ERRORS     RC    Groups failed on link N, during
                                        link initialization too
0x002+4N     LINKN_SEQ_ERRORS     RC    Good groups with a wrong ``seq``,
                                        once link N is initialized
0x003+4N     LINKN_REPLAYS        RC    Replay requests sent on link N
0x010        ID                   RO    0x52584431
0x011        STATUS               RO    Bit N: link N initialized;
                                        bit 4+N: link N in replay wait
0x012        SCRATCH              RW    Cleared by a core reset, kept
                                        through a ring reset
0x014+C      CLASSC_WORDS         RC    Words sent on class port C
===========  ===================  ====  ======================================
