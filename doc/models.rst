.. ----------------------------------------------------------------------
.. models.rst
.. Murphi models of the replay and ownership protocols
.. ----------------------------------------------------------------------

===============================
Barberry-RXDL protocol models
===============================

1 Models
========

Go-back-N replay, the two kinds of credit and class ownership are
checked in two Murphi models before seq_check, hold_buffer, realign and
word_sender are written. The models are checked with rumur, whose C
output is built with ``gcc -O2 -mcx16``. ``make model`` runs the
message model on each of its two streams and the pipeline model, on two
threads, and fails unless each run ends with no error within 300 s.
``make model-variants`` runs each rule variant of section 5 and fails
unless it ends with its stated error. Neither target runs in CI.

Unused fields (queue slots, a group that is not open, a word that has
left) are undefined in every model, so that states differing only in
stale contents are not counted twice.

The results below come from one run of ``make -j2 model`` and one of
``make -j2 model-variants`` on the development machine, with rumur
2025.02.02. The variant release_while_unsent, which takes more than
200 s of the 300-s limit, was run on its own before them, and
init_no_repeat is given from a run of its own after them.

=================  ==========  =========  ======
Model              States      Run time   Result
=================  ==========  =========  ======
gbn_messages       1,779,684   72 s       pass
gbn_recovery       136,464     4.4 s      pass
slice_pipeline     482,756     6.0 s      pass
=================  ==========  =========  ======

``gbn_recovery`` is the message model with ``RECOVERY`` set, which
selects the recovery stream of section 2.4.

2 Message model
===============

2.1 Scope
---------

``model/gbn_messages.m`` holds two links, each with its far
transmitter, its slice receiver, hold buffer, packer and word sender,
and the queue partition with the arbiters of two classes (classes 1
and 2), the class queues and the fabric ports. A message that its
receiver does not expect in its state stops the model with an error.
The properties checked are listed in the table below.

====================================  ==========================================
Property                              Check
====================================  ==========================================
Ownership                             One owner per class, words and releases
                                      only from the owner, one request per
                                      link and class, a grant only against a
                                      request
Data                                  Every accepted group is the next group
                                      of the stream, every word carries the
                                      next flits of its link and class, no two
                                      links' packets interleave in a class
                                      queue
Hold credits                          Credits held by the far transmitter plus
                                      live transfers never exceed the free
                                      entries, no hold buffer overflow, all
                                      credits back when the link is idle
Class credits                         Per link and class, credits held equal
                                      credits at the far end, charged to
                                      packets and given back, and the class
                                      queue space is conserved with the pool
Deadlock                              Every state that has no move has every
                                      packet delivered and the class queues
                                      drained
====================================  ==========================================

Each link's word sender requests every class that a released packet
without a grant needs, one request a class, in any order. Packets take
their grants in stream order. A grant that the next packet does not need
leaves its class held ahead of its packet. The hold buffer read stops in
front of a header whose packet has no grant (the header of X0, behind
A0 in the same transfer, is read with A0), and a word is sent only when
every packet in it holds its grant.

In the ownership stream each link carries the two-class stream of the
deadlock case. Link 0
sends A0 (class 1, one flit) and X0 (class 2, four flits) in group 0 of
three transfers, then Y0 (class 1, one flit) alone in group 1. Link 1
sends the mirror with the classes swapped. A0 makes the partly-filled
word of section 6.2 of the interface specification. Once Y0 has been
accepted, A0's word cannot go short by the first flush rule, and Y0
lies behind the second word of X0, which waits for class 2.

2.2 Sizes
---------

The model is scaled down as in the table below.

========================  =======  ==========
Item                      Model    Design
========================  =======  ==========
Links, classes            2, 2     4, 4
Flit slots per transfer   2        4
Flits per word            2        4
Hold buffer entries       3        64
Sequence modulus          4        256
Output queue depth        1        1 to 3
Class credit reserve      2        8
Class queue words         4        128
Credit pool               0        96
Faults                    1        any
========================  =======  ==========

The recovery stream (section 2.4) keeps these sizes. Three transfers fill
the hold buffer, so a far transmitter with one accepted group unread and
one group discarded runs out of hold credits in the middle of the next
group.

2.3 Abstractions and omissions
------------------------------

The 70 cycles from a replay request to its repeat are abstracted as a
repeat that may fire once nothing is on its way to the slice and the far
transmitter can neither send nor act on the request that it holds. A
far transmitter that keeps rule R5 can always act on a request, so the
repeat then fires only after a loss, as its bound of 40 cycles against
64 ensures (rule R7). A far transmitter held from acting, as rule R5
formerly allowed, is overtaken by the repeat, which is the hazard of
section 5.6. The 64 silent cycles before a probe are abstracted as a
probe that may be sent once nothing is on its way to the slice and no
ack or request is on its way back, while hold credits may still be. The
16-cycle idle release and the 64-cycle giveback are free choices. The
items below are not checked.

- The credit pool. Lending, reclaim and giveback are in the model, but
  the pool is set to 0 in the run, because with one pool credit per
  class the run did not end within 300 s.
- Faults on link 1. At most one fault is injected, on link 0. In the
  ownership stream it is a corrupted transfer, a lost group or a lost
  replay request. In the recovery stream it is a corrupted transfer, a
  lost replay request, a loss of every transfer for a while, or a core
  reset. Link 1's transfers arrive in the cycle they are sent.
- Probes in the ownership stream. That stream loses a group only ahead
  of a later group, whose discard has already put the slice in the
  replay wait, so a probe adds states and no behaviour there.
- Latency of acks and hold credit returns in the ownership stream, and
  of class credit returns and words in both streams. These reach their
  receiver at once. Requests and releases travel in order on the bus to
  the arbiter, and grants travel back. In the recovery stream acks and
  hold credit returns travel to the far transmitter in order with the
  replay and init requests (section 2.4).
- Requests made before a group's verdict. The model requests only for
  released packets. A grant for a discarded group is a class held ahead
  of any packet, which the model reaches through grants held ahead of a
  released packet.
- Sequence wrap. Each link sends two groups, so the sequence number
  does not wrap. Wrap is checked in the pipeline model.
- Livelock. Only states without a move are checked. A cycle of moves
  that never delivers was not checked, because the liveness proof of
  rumur did not end within 300 s.
- A core reset during traffic in the ownership stream. There the reset
  is the start state, with the last transfer of a stale group
  (sequence 0, init 0) still on its way to link 0. The recovery stream
  also resets the core once at any point, and the far transmitter keeps
  its state until it acts on the init request.
- The exit queues, which are merged with the class queues, and the
  fabric credit loop, which returns each credit at once once the port
  is up.

2.4 Recovery stream
-------------------

The recovery stream checks the answers to a replay or init request by a
far transmitter short of hold credits, and the recovery from a loss of
every credit. Link 0 sends P0 (class 1, one flit) in group 0, P1
(class 1, one flit) in group 1 and P2 (class 2, three flits) in group 2
over two transfers. Link 1 is initialized from the start and sends
nothing. The faults are those listed in section 2.3. The transfers that
the far transmitter sends without a hold credit, closing transfers and
probes, are not counted against the free entries, and a group that
lost a transfer fails at the slice as a CRC error would.

In this stream acks and hold credit returns share one ordered channel
with the replay and init requests. A request can thus reach the far
transmitter ahead of the ack of a group that the slice accepted after
raising it, and behind a credit that the slice returned before it.
Hold credits on that channel count against the free entries. A request
that the far transmitter holds under the former rule R5 lets the acks
and credits behind it through. After a probe has ended the group in
progress, the far transmitter may wait for the request or send that
group again whole at once.

3 Pipeline model
================

3.1 Scope
---------

``model/slice_pipeline.m`` steps one slice cycle by cycle. One rule is
one clock cycle. In each cycle the far transmitter sends or idles,
starts a group of one to three transfers, may corrupt a transfer (two
faults in all) and may act on a pending replay request at a group
boundary. The output queue drains or stalls. The model holds the
hold buffer of 8 entries with its write, committed, release and read
pointers, the verdict stage, the release register, the released-packet
list and the output queue. The write stage and the verdict stage are
both 3 cycles after arrival, so a group's last transfer is written in
the cycle of its verdict and the next group's first transfer is
written after it. A discarded group returns the write pointer to the
committed pointer, and the release pointer follows the committed
pointer one cycle after the verdict.

The properties checked are listed in the table below.

====================================  ==========================================
Property                              Check
====================================  ==========================================
No overwrite                          No entry is written while it holds an
                                      unread transfer, and the buffer never
                                      holds more than 8 transfers
Released packets                      Every entry read is the next transfer of
                                      the accepted stream, and every packet
                                      read was on the released-packet list
Credits                               Credits at the far end, transfers in the
                                      pipeline and live entries never exceed
                                      8, and equal 8 when the link is idle,
                                      so credits returned equal entries read
Replay behind a discard               Covered by the stream choices: a group
                                      may follow a discarded group with no
                                      gap, and a replayed group may follow the
                                      last discarded group of a wait
====================================  ==========================================

3.2 Sizes and omissions
-----------------------

The run uses 8 entries, groups of one to three transfers with one
packet each, four groups, a sequence modulus of 4 and an output queue
of one word. The same model with an output queue of two words gives
520,551 states in 12 s on one thread, with no error. CRC, the other causes of a
failed group, the packer and class ownership are not in this model.
Credits are returned in the cycle of the read.

With 6 groups against the modulus of 4, the model reports a group
accepted whose credits were restored. A replayed group then has the
sequence number of a newer group, which is the reason for rule R8.

4 Rules that the models add
===========================

The models needed the rules below. The interface specification states
each of them now (sections 4 to 6). Rules R1, R2 and R3 correct faults
of section 5 of the interface specification, and rules R5, R7, R12 and
R14 in their present form correct the faults of sections 5.6 to 5.9
below.

R1
  A link releases a class, on a yield or after 16 idle cycles, only
  when every packet of that class that holds its grant has been sent
  in full. The idle count runs only while this holds.

R2
  While ``txN_init_req`` is high and no good group with init 1 and
  sequence 0 has arrived within 64 cycles of the last request, the
  slice repeats the request. The far transmitter restarts its sequence
  and restores its initial credits on every request.

R3
  ``fabC_ready`` rises when the core leaves reset and does not wait for
  link initialization.

R4
  When the next packet of the released-packet list is of a class that
  the link already owns, the packet holds its grant without a request.

R5
  On a replay or init request the far transmitter ends the group in
  progress at once with a closing transfer, which it sends without a
  hold credit. A group thus never ends without its control flit, and the
  answer to a request never waits for a hold credit. The closed group is
  later sent whole from its first transfer.

R6
  A replay request for the group in progress, or for the group that the
  far transmitter is about to send first, is ignored and restores no
  credits. The copy in progress fails anyway, and a resend from a
  partial copy could wait for hold credits beyond the bound of R7.

R7
  The far transmitter ends the resent group ``E`` at the PCS pins
  within 40 cycles of the request at the ``txN`` pins, and the slice
  repeats the request only when no good group ``E`` has ended there
  within 64 cycles. At the supported round trip the closing transfer is
  at the PCS pins 24 cycles after the request and group ``E`` ends 8
  transfers later, 32 cycles after the request, so a repeat always finds
  group ``E`` lost or failed and restores no credit twice.

R8
  The sequence modulus (256) must exceed the number of groups that can
  be outstanding. That number is at most 64, because every group holds
  at least one hold credit.

R9
  A replayed group carries the ``giveback`` field of its first copy.
  The far transmitter deducts the given-back credits when it first
  sends the group, and the pool receives them when the group is
  accepted.

R10
  The pool reclaims only the part of a link's freed credits that is
  above the link's reserve, so no link falls below 8 credits in a
  class.

R11
  The reserve must cover the largest packet (5 credits against 8),
  because the pool lends only to links that have sent a word of the
  class recently.

R12
  A lost group is found only by a later transfer. After its init group
  has been acknowledged, the far transmitter sends a probe whenever 64
  cycles pass without a transfer while a group ahead of the group in
  progress, or of the group to be sent next, is not acknowledged. A
  probe is a closing transfer sent between groups, or for the group in
  progress, and needs no hold credit, so it is sent also when a loss
  has taken every credit. The group in progress never counts, so a
  probe never ends a copy of the group that the slice expects.

R14
  Hold credits restored by a replay request are spent only after the
  closing transfer of the copy that was in progress at the request. The
  slice holds that copy's transfers until its verdict and writes the
  next group only after it, so from then on the restored credits match
  free entries.

R13
  A link may have requests outstanding for several classes, at most one
  a class. A class granted while the link's next packet without a grant
  needs another class is held ahead of its packet. It holds no packet,
  so the link releases it on a yield or when idle, and a later packet
  takes it only once every packet before holds its grant. A link then
  keeps a class against a yield only for a prefix of its stream, and
  the wait of case R5 of the *Barberry-RXDL design review* cannot form.
  A class that the link has owned under a yield is requested only for
  its next packet without a grant, until its stream is empty. The model
  lets a link request any class that a packet needs in any state, and
  this rule only withholds requests for classes other than that of the
  next packet without a grant, which is always requested, so the
  argument above holds for it.

5 Counterexamples
=================

Each rule variant below sets one constant of a model back to the
reading that fails. The table gives the run that found it.

=======================  ==============  =========  =========  ====================================
Variant                  Model           States     Run time   Error
=======================  ==============  =========  =========  ====================================
init_no_repeat           gbn_messages    387,572    14.5 s     deadlock
release_while_unsent     gbn_messages    5,485,808  216 s      deadlock
early_repeat             gbn_messages    14,020     0.8 s      accepted a group whose hold credits
                                                               were restored
write_before_verdict     slice_pipeline  1,314      0.01 s     packet read that was not released
replay_late              gbn_recovery    25,050     1.3 s      accepted a group whose hold credits
                                                               were restored
window_loss              gbn_recovery    53,417     2.9 s      deadlock
reset_midgroup           gbn_recovery    911        0.04 s     deadlock
early_grant_held         gbn_messages    50,659     3.2 s      deadlock
stalled_resend           gbn_recovery    67,679     3.8 s      accepted a group whose hold credits
                                                               were restored
=======================  ==============  =========  =========  ====================================

The variants init_no_repeat and release_while_unsent run on two threads,
the others on one, because on two threads the first error found can
differ between runs. The two-thread counts vary from run to run for the
same reason. release_while_unsent has also ended after 4,183,786 states
in 158 s, and init_no_repeat after 6,721 states in 0.2 s in the run of
``make -j2 model-variants``.

Each counterexample is also a directed test for the top-level
testbench, as given below.

5.1 Lost init group
-------------------

The specification does not repeat the init request. After a core
reset, link 0's far-end model answers the init request and sends
group 0 (init 1, sequence 0) with a CRC error in its last transfer.
The slice discards it and every later group, and raises no replay
request, as section 4.3 requires. The far-end model spends its hold
credits on discarded groups, and nothing asks it to start again. Link 0
never initializes. Because ``fabC_ready`` waits for every link, the
fabric returns no credits, and links 1 to 3 stop once their class
credits are spent.

- Stream: after reset, on every link, packets of classes 1 and 2 at
  full rate.
- Fault: a CRC error in the last transfer of link 0's first init group.
- Expected, with R2 and R3: the slice repeats the init request within
  64 cycles, the second init group is accepted, links 1 to 3 deliver
  from the start, and every packet is delivered exactly once.

5.2 Class released with a granted packet unsent
-----------------------------------------------

A class can be released by the idle count or a yield while a packet
that holds its grant is still in the hold buffer or the packer. The
packet already holds its grant, so nothing requests
the class for it again. In the trace, link 0 is granted class 1 for A0
and class 2 for X0 before X0's first word is formed. It releases
class 2 as idle, takes Y0's grant against its ownership of class 1
(R4), then releases class 1 as idle with A0 in the packer. Link 1 does
the mirror, and no link ever requests a class again.

- Stream: link 0 sends A0 (class 1, 1 flit), X0 (class 2, 17 flits)
  and Y0 (class 1, 1 flit) in one group. Link 1 sends the mirror.
  Link 2 streams class 2 so that link 0 waits more than 16 cycles for
  its grant while A0's word waits in the packer.
- Fault: none.
- Expected, with R1: every packet is delivered once, in stream order
  per link and class, and the bench asserts that no release leaves a
  granted packet of that class in the slice.

5.3 Repeat request ahead of the replay
--------------------------------------

With a retry interval shorter than the replay round trip, a repeated
request reaches the far transmitter after it has resent the group but
before the slice has accepted it. The far transmitter restores the hold
credits of the resent copy, which the slice then holds, so the far end
counts more credits than there are free entries.

- Stream: link 0 sends groups of one transfer at full rate, with the
  far-end model at the supported round trip of 24 cycles.
- Fault: a CRC error in one group.
- Expected: exactly one ``txN_replay_req`` pulse, the replayed group is
  accepted, and the far-end model's hold credits return to 64 once the
  link is idle.

5.4 Write ahead of an earlier verdict
-------------------------------------

If a transfer is written before the verdict of the group ahead of it,
the committed pointer of that group takes in the transfer of the next
group, and a transfer of a discarded group is read out.

- Stream: group 0 of one transfer, followed with no gap by group 1 of
  one transfer, then group 1 again as a replay directly behind it.
- Fault: a CRC error in the first copy of group 1.
- Expected: group 0 is delivered once, the first copy of group 1 is
  discarded, the replay is accepted and delivered once, and the hold
  credits return to 64.

5.5 Class granted ahead and kept
--------------------------------

With several requests outstanding, a class can be granted while the
link's next packet still waits for another class. If the link keeps such
a class until the packet that needs it has been sent, two links can
each hold the class that the other's next packet needs. In the trace,
link 0 requests class 1 for A0 and class 2 for X0, and link 1 requests
class 2 for A1 and class 1 for X1. Class 2 is granted to link 0 and
class 1 to link 1. A0 and A1 never get their grants, and neither link
releases.

- Stream: link 0 sends A0 (class 1, 1 flit), X0 (class 2, 4 flits) and
  Y0 (class 1, 1 flit) in one group of three transfers. Link 1 sends the
  mirror with the classes swapped, in the same cycles. Every class is
  unowned at the start.
- Fault: none.
- Expected, with R13: every packet is delivered exactly once, in stream
  order per link and class, and the bench drains within its usual
  limit. The directed run is ``+test=grant_ahead``.

5.6 Late resend overtaken by the repeat
---------------------------------------

Variant replay_late lets the far transmitter finish the group in
progress before it acts on a replay request (the former rule R5). In the
trace link 0's group 0 is accepted and waits in the hold buffer, group 1
is corrupted and group 2 has sent its first transfer with the last hold
credit. The far transmitter cannot finish group 2 and holds the request
while the retry timer repeats it. A hold credit comes back, group 2 ends,
group 1 is resent and accepted, and the far transmitter then takes the
repeat and restores group 1's credit a second time. In the design the
far end then holds 65 credits for 64 entries, and the transfer that
spends the extra credit fails a good group.

- Stream: link 0 streams 7-flit packets of class 1 in groups of 8
  transfers, with the far-end model at the supported round trip of
  24 cycles. Links 1 to 3 stream class 1 at full rate, so that link 0
  holds class 1 only in turns and its hold buffer holds accepted
  transfers for more than 64 cycles at a time.
- Fault: a CRC error in a group of link 0 that ends while the far-end
  model holds fewer hold credits than the rest of its group in progress
  needs.
- Expected: the far-end model ends the group in progress with a closing
  transfer, and the resent group ends at the PCS pins within 40 cycles
  of the request. Exactly one ``txN_replay_req`` pulse follows the
  error, every packet is delivered exactly once, the far-end model's
  hold credits plus the transfers on their way never exceed the free
  entries, and they return to 64 once the link is idle. The test is
  run as ``+test=replay_late``.

5.7 Loss of the whole credit window
-----------------------------------

Variant window_loss lets the far transmitter find a lost group only with
a group of a control flit alone, which needs a hold credit (the former
rule R12). In the trace groups 0 and 1 are accepted and read out, and
the last transfer of group 2 and the group of a control flit alone after
it are lost. The far transmitter has spent its last credit and has
nothing that it may send, and the slice, which holds the first transfer
of group 2 and has seen no discarded group, never requests a replay.

- Stream: link 0 streams 7-flit packets of class 1 in groups of 8
  transfers at a far-end round trip of 12 cycles.
- Fault: for 300 cycles nothing that the far-end model sends reaches
  link 0's PCS pins.
- Expected: the far-end model spends its 64 hold credits, then sends a
  probe whenever 64 cycles pass without a transfer. The first probe that
  arrives is discarded and counted in ``LINK0_CRC_ERRORS``, and
  ``txN_replay_req`` follows for the first lost group. The far-end model
  restores 64 credits, the first group after the loss is accepted
  within 128 cycles of the end of the loss, and every packet is
  delivered exactly once. The test is run as ``+test=window_loss``.

5.8 Core reset with the far end out of credit in mid-group
-----------------------------------------------------------

Variant reset_midgroup lets the far transmitter finish the group in
progress before it acts on an init request (the former rule R5). In the
trace groups 0 and 1 of link 0 wait in the hold buffer and group 2 has
sent its first transfer with the last hold credit. A core reset clears
the buffer without returning credits, and the far transmitter can
neither finish group 2 nor restart, so ``txN_init_req`` stays high.

- Stream: as in section 5.6, links 1 to 3 keep link 0's hold buffer
  full of accepted transfers while link 0 streams class 1 in groups of
  8 transfers.
- Fault: while the far-end model of link 0 holds no hold credit with a
  group open, ``rst_n`` is low for 16 cycles.
- Expected: the far-end model ends the open group with a closing
  transfer when it sees ``txN_init_req`` high and restarts with 64 hold
  credits. ``txN_init_req`` of link 0 falls, every packet sent after the
  restart is delivered exactly once, and the far-end model's hold
  credits return to 64 once the link is idle. The test is run as
  ``+test=reset_midgroup``.

5.9 Probe in a stalled resend
-----------------------------

Variant stalled_resend lets the far transmitter send a probe while any
group that it has ended, by its control flit or by a closing transfer,
is not acknowledged (the former rule R12). In the trace group 0 of
link 0 is accepted and waits in the hold buffer, group 1 is corrupted,
and the request for group 1 finds group 2 in progress after its first
transfer. The far transmitter closes group 2 and resends group 1, which
is accepted and acknowledged, and it then holds one hold credit for the
two transfers of group 2. It sends a probe between groups, since a copy
of group 2 has been ended, and then the first transfer of group 2. A
credit read out before the probe reaches the slice arrives ahead of the
request that the probe raises, and group 2 ends with it. The request
for group 2 then finds that group sent whole, restores its two credits
and marks the copy on its way, which the slice accepts.

- Stream: links 1 to 3 stream 17-flit packets of classes 1 and 2.
  Link 0, at an outside round trip of 4 cycles and one hold credit per
  transfer, sends two groups of 1-flit packets of classes 1 and 2 in
  turn, whose reads wait for grants, then groups without packets until
  its far-end model holds 6 hold credits, then a one-transfer group
  ``E`` and an eight-transfer group ``X``.
- Fault: a CRC error in group ``E``.
- Expected: the request for ``E`` finds ``X`` in progress and ends it
  with a closing transfer, ``E`` is resent and accepted, and the resent
  ``X`` waits 64 cycles or more for hold credits while every group
  ahead of it is acknowledged. The far-end model sends no probe there.
  Exactly one ``txN_replay_req`` pulse follows the error, the resent
  ``E`` ends within 40 cycles of the request, every packet is delivered
  exactly once, and the hold credits return to 64 once the link is
  idle. The test is run as ``+test=stalled_resend``. With
  ``+former_probe`` the far-end model sends the probe of the former
  rule, which ends the resent ``X``, and the run fails.
