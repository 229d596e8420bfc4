.. ----------------------------------------------------------------------
.. scan-1.rst
.. Scan shift through every chain of the final netlists
.. ----------------------------------------------------------------------

============================================================
scan-1: scan shift through every chain of the final netlists
============================================================

1 Check
=======

The scan shift simulation of *Barberry-RXDL implementation plan*,
section 12.4, now exists as ``make scan-shift``. It works on the final
database of each level in two views. The chains are traced in the
final DEF, from ``scan_out[i]`` back to ``scan_in[i]``, through
buffers, inverters, scan flops (``QN`` to ``SI``), the top's retiming
flops and, at the top, the partitions' own chains
(``scripts/scan_chains.py``). Every scan flop of the level must lie on
a chain. The traced length and polarity of each chain are then handed
to ``tb/scan/scan_tb.sv``, which shifts the final netlist in mode
``shift`` as section 9.2 of the plan gives it: ``scan_en`` high, both
resets released, and the top's ``test_mode`` high, which bypasses the
reset synchronizers. The netlist runs from X on the kit's cell models
with their specify blocks off, each flavor under its own cell names,
and on the register file models of ``tb/macros``.

Each chain is fed one bit per cycle of a 64-bit mixing hash of chain
and bit number, so no chain repeats itself within its window. Every
output from cycle ``LENGTH`` to ``2 * LENGTH + 63`` is compared with the
input bit of exactly ``LENGTH`` cycles before, inverted where the chain
inverts, which is ``LENGTH`` plus 64 bits for every chain. The run of a
level is as long as its longest chain needs, ``2 * LENGTH + 64``
cycles of 10 ns. A level fails when any bit differs. It also fails,
as a check that could not run, on a missing DEF or netlist, a chain
that cannot be traced, a scan flop on no chain, a simulator error, the
900 s time-out, a missing chain result, or a count of compared bits
other than the traced length plus 64.

Since the lengths come from the DEF and the simulation runs the
netlist, the check also holds the two views of each final database to
each other.

2 Chains
========

The table below gives the chains traced in the final DEF of each level
(``trace.log`` of the run). A chain is inverted when it holds an odd
number of inverting cells, which here is always an odd number of scan
flops.

==========  ========  ==================================  ===========  ===========
Level       Chains    Length (flops)                      Inverted     Flops
==========  ========  ==================================  ===========  ===========
rxdl_slice  0 to 6    1,848                               no           14,785
rxdl_slice  7         1,849                               yes
rxdl_queue  0, 4      2,771                               yes          22,174
rxdl_queue  others    2,772                               no
rxdl        0 to 31   1,849, of which 1 retiming flop     7, 15, 23,   85,332
                      (1,850 on chains 7, 15, 23, 31)     31 only
rxdl        32 to 39  2,772 on 32 and 36, else 2,773      32, 36 only
rxdl        40 to 43  932, 932, 931, 931                  42, 43 only
rxdl        44        252 (ring_clk)                      no
==========  ========  ==================================  ===========  ===========

The top's 85,332 flops are the four slices' 59,140 scan flops, the
queue's 22,174, the top's own 3,978 and the 40 retiming flops. The
first and last flops of some top chains are these::

    chain rxdl  0 length  1849 inverted 0 first u_slice0.u_seq_check.evt_crc_error$_SDFF_PP0_ last scan_retime_0
    chain rxdl 32 length  2772 inverted 1 first u_queue.g_lane[8].u_lane.g_class[3].input_word[37]$_DFF_P_ last scan_retime_32
    chain rxdl 44 length   252 inverted 0 first u_ring_node.u_bridge.cross_write_data[21]$_DFFE_PP_ last u_ring_node.ring_out_first$_SDFF_PP0_

Chains 40 to 43 hold 3,726 scan flops on ``clk``, against the 3,731 of
run place-2 in the chain map of *Barberry-RXDL top floorplan*,
section 7.

3 Results and run time
======================

The command was ``make scan-shift scan-shift-bad
SCAN_DIR=/var/cache/rxdl-scan/out``, on the final databases of
2026-12-24 and 2026-12-25 in the build folder. Every level passed, with
every chain's bits matching. Each simulation ran on two threads (one
worker beside the simulator's main thread). The table below gives the
time of each level, where the shift time holds writing the cell models,
the build and the run.

==========  ======  ======  =========  =========  =============  ======
Level       Chains  Cycles  Trace (s)  Shift (s)  Compared bits  Result
==========  ======  ======  =========  =========  =============  ======
rxdl_slice  8       3,762   2.0        1.7        15,297         pass
rxdl_queue  8       5,608   2.6        3.2        22,686         pass
rxdl        45      5,610   6.6        6.6        88,212         pass
==========  ======  ======  =========  =========  =============  ======

The whole of ``make scan-shift`` took 23.3 s, and ``make
scan-shift-bad`` 4.6 s.

4 Failing case
==============

``make scan-shift-bad`` traces the slice, writes a copy of its final
netlist in which the scan input of flop 102 of chain 3 takes the scan
input of flop 101, so flop 101 is left out of the chain, and shifts
that copy with the traced lengths. The target passes only when the
verdict exits 1 and names chain 3 with its differing bits. A trace or
build error, the time-out or any other failure makes the target fail.
Its output was::

    break: chain 3 skips g_queue[1].u_class_out_queue.g_entry[0].word[358]$_DFF_P_, g_queue[1].u_class_out_queue.g_entry[0].word[371]$_DFF_P_ SI from _005102_ to _005124_
    SCAN MISMATCH chain 3 bit 1 cycle 1849: scan_out 1, expected 0
    SCAN MISMATCH chain 3 bit 2 cycle 1850: scan_out 1, expected 0
    SCAN MISMATCH chain 3 bit 3 cycle 1851: scan_out 1, expected 0
    SCAN FAIL rxdl_slice chain 3: 933 of 1912 bits differ
    SCAN FAIL rxdl_slice: the simulator exited 1
    SCAN FAIL rxdl_slice: 8 chains
    verdict.log: failed as expected

The other seven chains passed in the same run. Checks that could not
run were also tried by hand on the slice. An absent build folder, a
simulator command that exits 1 and a time-out of 1 s each failed the
level with exit 2, and a log with one length or one compared count
changed failed the verdict with exit 2.

5 Not run or not checked
========================

Only the shift is checked. Capture through the functional logic is not
simulated, and two flops swapped within a chain keep its length and
polarity, so a shift cannot see them. The failing case therefore skips
a flop.

The simulation has no delays, so shift timing is left to the sign-off
command's timing in mode ``shift``. With zero delay a flop at a shallow
clock leaf could in principle change before a deeper leaf's edge. A
probe of two kit scan flops with five buffers of clock skew showed no
such shoot-through in the simulator. A race of this kind would shorten
a chain and fail the check, and cannot make it pass.

The shift constraints hold only ``scan_en``. ``test_mode`` was
simulated high only, and low was not run. It reaches only the reset
synchronizers' bypass, which is not on any chain. Both shift clocks
were driven from one source at 10 ns.

The L and SL cells run on the RVT models of the same function, the only
ones that the kit provides. CI runs both targets after the final
databases (``ci-scan``), and no CI run has been made yet.
