.. ----------------------------------------------------------------------
.. mutants-2.rst
.. Tests for the slice's round robin and hold buffer survivors
.. ----------------------------------------------------------------------

================================================
mutants-2: three survivors of the slice answered
================================================

1 Cause
=======

Run mutants-1 left six survivors in the main draw of the link slice.
Three of them change only when words leave, and the testbench compared
no cycles there. Survivors 19 and 24 make a read of hold buffer entry
19 (entry 38) also wait for room in the slice's class 3 (class 2)
output queue. Survivor 27 drops the reset of the word sender's last
class, so the round robin after a core reset starts from the class it
held before. The *Barberry-RXDL interface specification* set no rule
that these changes break, so three statements were added to it: the
hold buffer entries are interchangeable (section 5.1), traffic before a
core reset leaves no trace after it (section 8.1), and the slice's word
port serves owned classes round robin from the class after the last
word (section 9.1).

2 Tests
=======

The testbench sends directed groups to an idle link 0 and records a
timeline of its hold credits and of the words on the class ports,
counted from the first group. The deadlock test now ends with an entry
phase. Its group of eight transfers holds 31 packets of one flit, seven
or eight in each class. Two words complete together, the word port
takes the other class first, and class ``k`` has no room in its slice
output queue while a transfer without a class ``k`` flit is read. The group is rotated
through the four classes, and each rotation runs 64 times with a
control-only group after it, so that every run starts nine entries on.
Every timeline must equal that of the run before the sweep. A simulation
of the slice with a probe on the hold buffer, which is not part of the
testbench, showed that read at every entry for every class.

The resets test now ends with two core resets, the first after a last
word of class 3 and the second after a last word of class 0. After
each, link 0 sends one group (classes 0, 1 and 0), and the two
timelines must be equal. The group needs two class grants before its
words are packed, so words of classes 0 and 1 wait in the slice
together. A first version also recorded the group right after
power-up. It drew on the random stream ahead of the test's traffic,
which then no longer reached the state that catches mutant 30 (bit 7 of
the released flit count of class 2 stuck at 0). The comparison was
moved to the end of the test, so everything before it runs as it did.

The deadlock test grew from 5,445 to 24,626 cycles and the resets test
from 10,787 to 11,368. No plusarg run was added.

3 Before and after
==================

The sign-off command ran its lock, design and bench checks on the
changed testbench at four cores, and then its lock, design, bench and
mutant checks. The second run's summary lines were::

    PASS  bench        13 of 13 items passed, 170 s
    FAIL  mutants      2 of 3 items passed, 426 s
            fail pending/all: nothing fails under the pending row rxdl_slice:mutants:all: remove the row

The main draw now passes its bar, so the check fails only on the pending
row of mutants-1, which no longer covers a failure. The table below
gives the mutant items of run mutants-1 and of this run.

=========  =======================  =======================
Draw       mutants-1                mutants-2
=========  =======================  =======================
all        24 of 30 (80%), fail     27 of 30 (90%), pass
control    18 of 20 (90%), pass     19 of 20 (95%), pass
=========  =======================  =======================

Both draws hold the same mutants as in mutants-1, with 17 and 29
proved equivalent and 101 set aside. Survivors 19, 24 and 27 are caught,
19 and 24 by the deadlock test and 27 by the resets test. The entry
phase also catches control survivor 99, which holds off the write of
the hold buffer's class marks (``entry_present``). Every mutant that
mutants-1 caught is still caught, in some cases first by another run.

4 Not caught
============

Survivors 7, 9 and 12 remain, and no test was written for them. Run
mutants-1 gives their reasons from the RTL, which were not examined
again here. The marks behind the mark gate of survivor 7 reach a pin
only after a write has loaded them, read index 3 of survivor 9 is never
reached, and the read data register of survivor 12 takes the macro
output only after a read that the real enable also makes. None of the
three was simulated against the real design's pins. Control survivor
103 was not examined.

5 Not checked
=============

Coverage, gate simulation and other seeds of the draw were not run in
this run. The queue's next whole sign-off run (run top-4) gate-simulated
the synthesized queue netlist with the new deadlock test, and that test
failed there from every seed: its first run of the entry phase gave two
hold credit pulses, at cycles 92 and 93, that the reference run before
the sweep did not. The RTL and the queue's final netlist passed the
same test. The cause has not been traced, and the failure is listed in
signoff/pending. The
new tests were also run in the simulator, outside the sign-off command,
on the RTL and on mutants 19, 24, 27 and 30. The bench checks of the
queue partition and of the top level passed on the changed testbench
(13 of 13 and 14 of 14 items), but their mutant checks were not run.
