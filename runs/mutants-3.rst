.. ----------------------------------------------------------------------
.. mutants-3.rst
.. Surviving mutants of every level, probed and answered
.. ----------------------------------------------------------------------

====================================================
mutants-3: the survivors of the slice, queue and top
====================================================

1 Survivors
===========

The last whole sign-off runs of the three levels (runs signoff-5 and
top-6) passed their mutant checks with nine survivors between them, none
proved equivalent. The table below lists them as the command's reports
give them.

=====  ======  =======  ============================================================
Level  Number  Draw     Change
=====  ======  =======  ============================================================
slice  7       all      Reset force off the mark gate of entry 1 in class output
                        queue 2
slice  9       all      Bit 1 of the read index stuck at 0 in the head select of
                        class output queue 1 (``read_index == 1``)
slice  12      all      Read enable of lane 7's hold buffer register file stuck at 1
slice  103     control  ``sequence_eop[2]`` stuck at 1 in ``last_eop`` of class 3
                        in the packing logic
queue  16      all      ``input_loaded`` of lane 7, class 3, stuck at 1
queue  96      control  ``owed`` of every link in class 2 loses its reset
top    12      all      Bit 2 of a counter stuck at 0 in its saturation test
top    14      all      ``request_taken`` of the ring bridge stuck at 0
top    105     control  ``open_credits`` of class 0's credit accounting resets to 2
=====  ======  =======  ============================================================

2 Probe at the pins
===================

Each survivor was first simulated against the design without it. The
bench of each level's mutant check was built again outside the
checkout, from the check's own mutated RTL, with a probe module bound
into the testbench. The probe folds every top-level output into nine
running hashes (each ``tx`` link, each class port, and the ring with
the scan outputs) in every ``clk`` cycle and prints them every 64
cycles. Every run of the bench was made with each survivor switched on
and with none, from the check's all-ones start, and the random-start
run from 30 further random starts. The probes of the slice and the
queue already held the new ring phase of section 4. A caught mutant
(slice number 0) changed the hashes within the first 64 to 256 cycles
of nine runs and by cycle 1,472 of the ring run, so the probe sees a
change at the pins.

Eight survivors changed no output pin in any cycle of any of these
runs. Survivor 14 of the top changed only the ring output, from about
cycle 1,300 of the resets run and 4,300 of the ring run, where a
counter read returns another count while events go on. No check of the
testbench can catch the eight with the present traffic, so each was
traced through the RTL to see whether other traffic could.

3 Reasons
=========

No input that the *Barberry-RXDL interface specification* allows
makes one of these survivors visible in a test of the length that the
bench allows. The table below gives the reason for each.

=====  ======  ======================================================================
Level  Number  Reason
=====  ======  ======================================================================
slice  7       The marks are loaded with every write of the entry, and the word
               sender uses them only while it sends the entry, so a mark left
               from before a reset never reaches a pin.
slice  9       The changed compare differs from the true one only at read index 3.
               The index is reset to 0 and wraps after 2.
slice  12      The read data register takes the register file output only in the
               cycle after a read fire, when the true enable has read the same
               entry, and during reset. Packing and the class output queues take
               no flit from that register before the first read fire.
slice  103     The change matters only when a word of three flits is judged for
               flush and its third flit ends no packet. Flush also needs every
               covered packet of the class packed, and a flit is read only once
               its header is covered, so that packet's end would still be counted
               and no flush can occur.
queue  16      ``input_word`` changes only on the edge after an accept, which sets
               ``input_loaded`` for the next edge, so the write register takes the
               same value with or without the enable. Both gates are forced open
               in reset and in scan shift.
queue  96      ``owed`` drains by up to 7 in every cycle, also in reset, while
               ``class_credit`` itself is reset. From all ones it is empty after
               19 cycles, and after a power-up with the minimum 16-cycle
               ``rst_n`` the credit outputs stay in reset for at least 19
               cycles, also with ``test_mode`` high. In traffic the returns of
               up to 7 a cycle keep it small, so a reset in mid-traffic empties
               it too.
top    12      A counter must reach 0xFFFFFFFF, which needs 2^32 events.
top    14      The bridge takes the access again in every cycle until the request
               falls after the answer, so a clear or a read of a counter acts
               again for two to three ``ring_clk`` cycles, by the RTL. Section
               10.2 of the specification places the access in the cycle in
               which the request is taken, and section 10.1 only bounds that
               cycle by the node latency of 8 ``ring_clk`` cycles. The repeated access still lies within
               that bound, so the counts that the mutant returns are legal.
top    105     ``open_credits`` is read only for a word that continues an open
               packet. The first word to leave a class queue after reset starts
               with a header in slot 0, and its own value is written over it.
=====  ======  ======================================================================

Two of these reasons were also simulated beyond the bench. A testbench
copy that powers up with ``test_mode`` high and the minimum resets
left survivor 96 unchanged at the pins in three runs from all ones and
in the random-start run from 30 random starts. A copy with request
pairs at every header spacing from 6 to 11 ``ring_clk`` cycles gave
the same refusals with survivor 14 as without it (section 4).

4 Test written
==============

Survivor 14 shows at the pins only through timing, so one test was
written at the boundary where the bridge's timing is specified. The
ring run now ends with 24 request pairs whose headers are exactly 10
``ring_clk`` cycles apart, the first a write of SCRATCH or a read of
it, the second a read of ID, STATUS or SCRATCH, with a wait of 0 to 3
cycles before each pair so that the pairs fall at many phases of
``ring_clk`` against ``clk``. Neither request of a pair may be refused.
Before this, the testbench accepted an error on any request sent while
an earlier one was still on the ring. It now accepts one only within
10 cycles of the last request's header, and every other part of the
bench sends its requests as before. The ring run grew from 6,183 to
9,907 cycles. The new phase comes last, so every earlier phase of the
ring run, and every other run, is unchanged.

The test passes on the RTL and with survivor 14, which stays a
survivor. The mutant keeps the bridge busy one ``clk`` cycle longer,
and that did not reach the refusal of the next request in any phase.

The spacing copy of the testbench also showed a difference from the
specification. Section 10.1 says that the second of two requests whose
headers are closer than 10 ``ring_clk`` cycles is answered with the
error status. With headers 9 cycles apart the node answered all 40
second requests without error and with the register's value, while
at 6 to 8 cycles it refused all of them. The bench was not changed to check
this, since such a check would fail on the frozen RTL at every level.
It is listed here as an open difference between the RTL and the
specification.

5 Before and after
==================

The sign-off command's bench check passed on the changed testbench at
every level, with 14 of 14 items at the top (111 s) and 13 of 13 at
the queue (97 s) and the slice (95 s). The mutant check then ran at
each level alone, at three threads, and took 768 s at the top, 245 s
at the queue and 382 s at the slice. Its summary lines were::

    rxdl        all      93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    rxdl        control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
    rxdl_queue  all      96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
    rxdl_queue  control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    rxdl_slice  all      90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
    rxdl_slice  control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)

The table below compares these items with those of the last whole
runs.

=====  ========  ==================  ==================  ==================
Level  Draw      Before              After               Survivors after
=====  ========  ==================  ==================  ==================
slice  all       27 of 30 (90%)      27 of 30 (90%)      7, 9, 12
slice  control   19 of 20 (95%)      19 of 20 (95%)      103
queue  all       29 of 30 (96.7%)    29 of 30 (96.7%)    16
queue  control   19 of 20 (95%)      19 of 20 (95%)      96
top    all       28 of 30 (93.3%)    28 of 30 (93.3%)    12, 14
top    control   19 of 20 (95%)      19 of 20 (95%)      105
=====  ========  ==================  ==================  ==================

Every level drew the same mutants as before, and each has the same
verdict. Only the run that first catches some of them changed.

6 Not checked
=============

The reasons of section 3 come from reading the RTL. No proof was run
for them, and the probe covers only the bench's own traffic and the
starts named above. Coverage and gate simulation were not run on the
changed testbench, and no other seed of the draw was tried.
