.. ----------------------------------------------------------------------
.. gatesim-queue.rst
.. Deadlock test on the queue's synthesized netlist
.. ----------------------------------------------------------------------

=====================================================
gatesim-queue: the entry phase on the queue's netlist
=====================================================

1 Cause
=======

In run top-4 the gate simulation of the queue's synthesized netlist
failed the deadlock test from every start. Run 0 of the entry phase
gave two hold credit pulses (cycles 92 and 93) that the reference run
before it did not. That simulation was built from a draft of the entry
phase that was changed before the testbench was committed. The draft
sent the groups ``012`` and ``3``, waited for their words, and then
sent ``013`` and ``2`` seven times, 16 transfers in all. It did not
hold the far transmitter's class timers during the run.

The far transmitter therefore gave back its excess class credits in
groups of one transfer from cycle 63 of every run on, as the *Barberry-RXDL
interface specification* states in section 5.3. Each of these groups
takes a hold buffer entry and gives a ``tx0_hold_credit`` pulse 23
cycles after it is sent. How many are sent before the last word depends
on the credits that the far transmitter holds when the run starts, and
these follow the pool credits lent during the run before. The draft
is not in the repository, so its entry phase was read back from the
C++ model that the simulator had generated for that build. It was
rebuilt in a scratch copy of the testbench, with a probe on the far
transmitter. The table below gives what the probe showed on the RTL
from seed 1, with credits for classes 0 to 3.

==========  =====================  ==========  =========  ========
Run         Credits at start       Giveback    Sent in    Hold
                                   groups      cycles     pulses
==========  =====================  ==========  =========  ========
Warm-up     8, 8, 8, 13            33          63 to 95   26
Reference   101, 102, 102, 102     6           63 to 68   22
Run 0       70, 70, 70, 70         8           63 to 70   24
==========  =====================  ==========  =========  ========

Every run sent the same 16 directed transfers. The two extra pulses of
run 0 are the reads of its giveback groups of cycles 69 and 70 (one
class 3 credit each). Section 5.1 of the specification promises the
same timeline only for the same sequence of groups sent to an idle
link. The draft sent different sequences, so its expectation was wrong
and the design met the specification.

2 RTL and netlists
==================

In run top-4 the bench check and the final netlist's simulation were
built from the testbench without the entry phase. Their deadlock test
ran 5,445 cycles. The synthesized netlist's simulation was built from
the draft and ran 6,031 cycles. The pass on the RTL and on the final
netlist was therefore not a run of the same test.

The rebuilt draft fails in cycle 5,778 with the timeline of the failing
log, pulse for pulse, on the RTL, the synthesized netlist and the final
netlist. It does so from seeds 1 to 3, from all ones and from all zeros.
No register of the queue whose start value matters was found, and the
synthesized netlist matches the RTL at the ports in this test.

3 Fix
=====

The committed entry phase (run mutants-2) already keeps to section
5.1. It holds the far transmitter's class timers while it waits for
an idle link and during each run, so no giveback group is sent, and it
waits 40 cycles after the last transfer. It drops the first run after
the drain, whose last word is of another class, and compares every run
with the second. No change to the testbench or the specification was
needed, and none was made. Note that the statement of section 5.1 is
checked only for sequences without giveback groups.

4 Before and after
==================

The sign-off command ran its gate simulation check on the queue at
four cores with the committed testbench. Its summary lines were::

    FAIL  gatesim      20 of 21 items passed, 428 s
            fail pending/synth/test=deadlock: nothing fails under the pending row rxdl_queue:gatesim:synth/test=deadlock: remove the row

The table below compares run top-4 with this run.

=======================  ==============================  ==============================
Item                     Run top-4                       This run
=======================  ==============================  ==============================
RTL (bench check)        pass, 5,445 cycles              pass, 24,626 cycles
Synthesized netlist      fail from every start, 6,031    pass from every start, 24,626
Final netlist            pass, 5,445 cycles              pass from every start, 24,626
Gate simulation items    19 of 20                        20 of 21, pending row only
=======================  ==============================  ==============================

The bench check of the queue passed 13 of 13 items on the same sources.

5 Open and not run
==================

The row ``rxdl_queue:gatesim:synth/test=deadlock`` in signoff/pending no
longer covers a failure, so the check fails on it until it is removed.
The row ``rxdl:levels:rxdl_queue`` still names this failure. Neither
row was changed in this run.

The mutant check was not run, because the testbench did not change.
The top level's gate simulation and a whole sign-off run of the queue
were not run. The probes and the rebuilt draft stayed in the scratch
copy and are not committed.
