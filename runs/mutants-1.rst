.. ----------------------------------------------------------------------
.. mutants-1.rst
.. Surviving mutants of the link slice
.. ----------------------------------------------------------------------

==========================================
mutants-1: the six survivors of the slice
==========================================

1 Run
=====

The sign-off command ran its lock, design, bench and mutant checks on
the link slice at four cores, with the testbench of the top level as it
stands. It ran twice, before and after the pending row of the check was
rewritten, with the same verdicts. The verdicts of the main draw match
those of the previous report of this check. The second run's summary
lines were::

    PASS  bench        13 of 13 items passed, 110 s
    OPEN  mutants      1 of 2 items passed, 364 s
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)

The control draw passed its own bar at 18 of 20 (90%, one set aside),
with survivors 99 and 103. Survivor 110 of the previous report is now
caught by the deadlock test, which holds a slice output queue full.
The bench checks of the queue partition and of the top passed on the
same sources.

2 Survivors
===========

Each survivor was traced through the slice RTL and held against the
*Barberry-RXDL interface specification*. None changes a pin in a way
that the specification decides, so no test was added. The table below
gives each survivor of the main draw with its reason.

======  ========================================  =====================================================
Number  Change                                    Reason
======  ========================================  =====================================================
7       Reset force off the mark gate of entry    The marks have no reset, and they reach the word
        1 in class output queue 2                 register and the cover count only in a cycle that
                                                  sends them, after a write has loaded them.
9       Bit 1 of the read index forced to 0 in    The changed compare differs only at read index 3.
        the head select of class output queue 1   The index is reset to 0 and wraps after 2, so it
                                                  never takes that value.
12      Read enable of lane 7's hold-buffer       The read data register takes the macro output only
        macro held high                           in the cycle after a read that the real enable
                                                  makes too, or during reset, and no word uses that
                                                  reset value.
19      Entry 19 marks class 3 present            A read of the entry also waits for room in the
                                                  link's own output queue of that class. That queue
                                                  fills only while several owned classes share the
                                                  word port and drains within a few cycles, so only
                                                  the cycles of later words change.
24      Entry 38 marks class 2 present            As survivor 19, for class 2.
27      The word sender's last class kept over    The round robin starts from another class after a
        reset                                     reset. Only the order of words of different classes
                                                  and the value of ``sq_class`` between words change.
======  ========================================  =====================================================

The specification bounds latency only for a packet with no other
traffic (section 7) and rate only for one link in one class
(section 5.4). In both cases the output queue that survivors 19 and 24
wait for is empty. Section 6.3 sets no order between classes, and no
value of ``sq_class`` is given while ``sq_valid`` is low.

3 Not checked
=============

The reasons above come from the RTL alone. No simulation compared a
mutant's pins with those of the real design. The control survivors 99
and 103 were not examined. The bench was not changed, so it was not run
again in the simulator, and no coverage, gate simulation or other seed
of the draw was run.
