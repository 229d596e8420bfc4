.. ----------------------------------------------------------------------
.. xcheck-1.rst
.. Four-state reset check at every clock gate
.. ----------------------------------------------------------------------

===================================================
xcheck-1: the four-state reset check at every gate
===================================================

1 Cause
=======

Every clock gate's enable is forced on while its domain's reset is
asserted (*Barberry-RXDL implementation plan*, section 7.4), so that the
registers behind it see clock edges in reset. Finding R8 of
*Barberry-RXDL design review* asks for a four-state simulation in which
a lost force shows. The check started from X, reset the design twice
and sampled the control outputs of the top and of the partitions. Most
gated registers carry data and reach no control port, so a lost force
was seen at only 2 of the 14 gate sites of the RTL (the count of 12
given so far dates from before the word sender and the slice output
queues were gated by lane). The check ran on the RTL only.

2 Check
=======

The testbench ``tests/xcheck/xcheck_tb.sv`` keeps its sequence: both
resets from the unknown start, 1,200 checked cycles, 200 idle cycles
with the gates closed, a second reset and 1,200 more checked cycles.
Every gate site is now observed at its first instance, in each of the
four slices for the slice sites, in one of two ways.

- A register behind the gate, or the partition port that it drives,
  must be known at every falling edge of ``clk`` after each reset. At
  the first falling edge, before reset reaches the partitions, it must
  be unknown, or the check fails as vacuous.
- The gate's own clock output, sampled 0.1 ns after each rising edge of
  ``clk``, must be high from reset cycle 6 to the release (the gates
  open in reset cycle 4), and low after the 200 idle cycles.

The clock output stands in at four sites. The hold buffer's read data
and the queue lanes' exit entries load register file data, which stays
unknown until written, with or without the force. The realign carry
data and the slice output queue words become known at the first
unknown clock edge in the RTL, which loads known data or takes no
branch on an unknown select, so these registers are known whether the
gate opens or not.

Each failing name is now printed once, at its first failure, where only
the first failure of the run was printed before. A fault case can thus
look for the line of its own probe. With ``XCHECK_NETLIST`` defined the
same probes name the flops (``QN`` pin) and gates of the final netlists,
whose instance names keep the RTL's. The netlists run from X with the
kit's behavioural cell models, their specify blocks off, and the
register file models of ``tb/macros``. The kit models the RVT cells
only, so its files are copied under the LVT and SLVT names at run time
(``tb/cells`` holds only the clock gate model of the RTL).

The table below lists the sites, their instances in the final netlists
and what is observed. The partition ports are ``sq_class``, ``sq_data``
and ``tx_remote`` of every slice and ``fab0_data`` of the queue.

============  =============================================  =========  ================================================================
Site          Gate                                           Instances  Observed
============  =============================================  =========  ================================================================
slice-mark    ``u_word_sender.u_mark_gate``                  1          port ``sq_class``
slice-word    ``u_word_sender.g_word_lane[k].u_word_gate``   9          port ``sq_data``
slice-remote  ``u_tx_return.u_remote_gate``                  1          port ``tx_remote``
slice-carry   ``u_realign.g_class[c].u_carry_gate``          4          clock of ``u_realign.g_class[0].u_carry_gate``
slice-entry   ``g_queue[c]...g_entry[e].u_entry_gate``       12         ``g_queue[0].u_class_out_queue.g_entry[0].slot_valid[0]``
slice-lane    ``g_queue[c]...g_lane[k].u_lane_gate``         108        clock of ``g_queue[0]...g_entry[0].g_lane[0].u_lane_gate``
slice-fields  ``u_seq_check.u_fields_gate``                  1          ``u_seq_check.verdict_seq[0]``
slice-data    ``u_hold_buffer.u_data_gate``                  1          clock of ``u_hold_buffer.u_data_gate``
queue-exit    ``g_class[c].u_ctrl.g_entry[e].u_gate``        12         ``g_class[0].u_ctrl.g_entry[0].entry[0]``
queue-meta    ``g_class[c].u_ctrl.u_meta_store.g_row[i]``    512        ``g_class[0].u_ctrl.u_meta_store.g_row[0].row[0]``
queue-input   ``g_lane[k].u_lane.g_class[c].u_input_gate``   36         ``g_lane[0].u_lane.g_class[0].input_word[0]``
queue-write   ``g_lane[k].u_lane.g_class[c].u_write_gate``   36         ``g_lane[0].u_lane.g_class[0].write_word[0]``
queue-entry   ``g_lane[k]...g_entry[e].u_entry_gate``        108        clock of ``g_lane[0].u_lane.g_class[0].g_entry[0].u_entry_gate``
queue-output  ``g_lane[k].u_lane.g_class[c].u_output_gate``  36         port ``fab0_data``
============  =============================================  =========  ================================================================

The slice sites hold 137 gates and the queue sites 740, which are all
the gates of the two final netlists. The top has none.

3 Fault cases
=============

``tests/xcheck/remove_force.py`` writes one fault for each site. For the
RTL it ties ``force_on`` of the site's ``clock_gate`` instance to 0 in a
copy of the source tree. For a netlist it ties the ``ENA`` pin of every
gate of the site to 0 in a copy of the level's final netlist, because
synthesis merges the force into the enable. The check keeps every enable
off, so in this run the tied pin differs from the design only by the
force. The script fails when it finds no such instance or pin.

``make xcheck-fault`` runs the 14 RTL copies and ``make
xcheck-netlist-fault`` the 14 netlist copies, one at a time. A fault
counts as caught only when the simulation exits 1 and prints the failure
line of the site's own probe. A build error, a missing probe or the
time-out is not a catch. Either target fails when one site is not
caught.

4 Results
=========

The commands were the four targets below with
``XCHECK_DIR=/var/cache/rxdl-xcheck/out``, on the final netlists of the
build folder (slice 2026-12-24 23:03, queue 2026-12-24 23:54, top
2026-12-25 00:48). Each simulation was given two threads and used 2.2
to 2.4 cores on average. The table below gives the results and the
wall time of each target.

========================  ==================================  ===============  ========
Target                    Design                              Result           Time (s)
========================  ==================================  ===============  ========
``xcheck``                RTL                                 pass             0.7
``xcheck-fault``          RTL, 14 copies                      14 of 14 caught  11.9
``xcheck-netlist``        final netlists of the three levels  pass             6.0
``xcheck-netlist-fault``  final netlists, 14 copies           14 of 14 caught  71.2
========================  ==================================  ===============  ========

A netlist run takes 3 to 6 s and about 1.2 GB. The pass line of both
clean runs was::

    XCHECK first reset released at clk cycle 17
    XCHECK second reset released at clk cycle 1446
    XCHECK PASS 1200 clk cycles checked after each reset, 200 idle

The table below compares the earlier testbench with this one on the
same 14 RTL copies. The earlier one passed 12 of them.

===========  ==========================  ==============
Site         Earlier testbench           This testbench
===========  ==========================  ==============
slice-mark   caught (``sq_class``)       caught
slice-entry  caught (``sq_slot_valid``)  caught
other 12     pass, not caught            caught
===========  ==========================  ==============

The probe line that caught each site was the same on the RTL and on
the netlists. Some of the output was::

    remove_force: slice-lane, ENA of 108 instances of g_queue[*].u_class_out_queue.g_entry[*].g_lane[*].u_lane_gate.u_icg in rxdl_slice tied to 0
    XCHECK FAIL u_slice0.g_queue[0].u_class_out_queue.g_entry[0].g_lane[0].u_lane_gate closed in reset at clk cycle 6 (reset cycle 6 of the first reset)
    xcheck-netlist-fault: slice-lane caught (exit 1, 4 s)
    remove_force: queue-meta, ENA of 512 instances of g_class[*].u_ctrl.u_meta_store.g_row[*].u_gate.u_icg in rxdl_queue tied to 0
    XCHECK FAIL u_queue.g_class[0].u_ctrl.u_meta_store.g_row[0].row[0] unknown at clk cycle 17 (0 after the first reset)
    xcheck-netlist-fault: queue-meta caught (exit 1, 5 s)
    remove_force: slice-word, force_on of u_word_gate in rtl/slice/word_sender.sv tied to 0
    XCHECK FAIL u_slice0.sq_data unknown at clk cycle 17 (0 after the first reset)
    xcheck-fault: slice-word caught (exit 1, 1 s)

Every register probe failed on the first falling edge after the
release, and every clock probe in reset cycle 6. The netlists showed
more than the RTL at two sites. The lane fault also left ``sq_data``
unknown, and the slice entry fault ``sq_sop`` and ``sq_eop``, because
the cell models carry the unknown where the RTL loads known data.

5 Checks that cannot run
========================

Three ways in which the check cannot run were tried once and failed.

=================================================  ===================================================================================================
Case                                               Output
=================================================  ===================================================================================================
Queue netlist path that names no file              ``xcheck-netlist: build/rxdl_queue/final/nothing.v is missing``, exit 1
Slice copy with ``verdict_seq[0]`` renamed         the build stops on the probe, ``xcheck-netlist: failed (exit 1, 0 s)``
RTL and netlists with every register started at 0  26 lines such as ``XCHECK FAIL tx_ack_valid0 known at clk cycle 1 before reset reached it``, exit 1
=================================================  ===================================================================================================

6 Open and not run
==================

The check has no partition-level form, so no partition netlist was run
alone. Each site is observed at one instance, so a force lost at
another single instance (one of the 512 meta store rows, say) would not
be seen. The netlist runs take no delays, and the fault cases of the
netlists rest on the enables being off in the idle run. ``make ci`` now
runs ``xcheck`` and ``xcheck-fault``, and ``ci-xcheck`` runs the two
netlist targets after the final databases are written. ``ci-xcheck``
itself was not run here, because it would remake the final databases
in the build folder.
