.. ----------------------------------------------------------------------
.. design_review.rst
.. Design review findings of Barberry-RXDL
.. ----------------------------------------------------------------------

===========================
Barberry-RXDL design review
===========================

The plan (*Barberry-RXDL implementation plan*) was reviewed against the
requirements by working concrete cases through it, and every fault shown
by a failing case was fixed. Rows R11 to R16 come from a second pass
over the changed plan, and R17 was found while the replay path was being
fixed. Rows R21 to R32 come from reading the routed design's reports
during closure, R33 and R34 from first-word latency runs of groups
that hold several packets, R35 to R39 from cases worked against the
replay and initialization rules after closure, R40 from a class
share run under full contention, and R41 and R42 from the top's
reports of run top-10.

+------+----------------------------------------+----------+------------------------------------+----------------------------+
| ID   | Failing case                           | Severity | Fix                                | Covering test or run       |
+======+========================================+==========+====================================+============================+
| R1   | With sop, eop and one flit count per   | serious  | realign packs the released packets | ``+test=workload``,        |
|      | word, a 17-flit packet takes five      |          | of each class into full words with | ``+test=single1``,         |
|      | words. A link of 17-flit packets then  |          | per-slot valid, sop and eop marks  | ``+test=single17``         |
|      | needs 1.14 words per cycle on a bus of |          | and closes a word short only at a  |                            |
|      | one word per cycle and reaches 88% of  |          | packet end. A packet of k flits is |                            |
|      | line rate, and 1-flit packets reach    |          | charged ceil(k/4) class credits.   |                            |
|      | 26%.                                   |          |                                    |                            |
+------+----------------------------------------+----------+------------------------------------+----------------------------+
| R2   | A grant per packet, requested when the | serious  | A link owns a class while it       | ``+test=workload``         |
|      | header word is in a 3-entry output     |          | streams and releases it at a       | (``single_class_rate_pct`` |
|      | queue against a six-cycle grant loop,  |          | packet end on a yield or after 16  | and its 4-flit phase)      |
|      | gives a single-class link 40 to 44% of |          | idle cycles. Requests are raised   |                            |
|      | line rate.                             |          | from the released-packet list at   |                            |
|      |                                        |          | release.                           |                            |
+------+----------------------------------------+----------+------------------------------------+----------------------------+
| R3   | With 32 class credits per link a       | serious  | Each class queue keeps a reserve   | ``+test=workload`` with a  |
|      | word's credit reaches the tx pins      |          | of 8 words per link and lends the  | far-end round trip of      |
|      | about 25 cycles after its transfer,    |          | other 96 to active links, so a     | 24 cycles,                 |
|      | leaving 7 to 9 cycles for the outside. |          | lone link holds up to 104. The     | ``+test=shared``           |
|      | At an outside round trip of 20 to      |          | supported outside round trip is    |                            |
|      | 50 cycles one class gets 43 to 66% of  |          | stated as 24 cycles.               |                            |
|      | line rate.                             |          |                                    |                            |
+------+----------------------------------------+----------+------------------------------------+----------------------------+
| R4   | The first-word table left out the      | serious  | The table is planned for a header  | Latency phase of           |
|      | drain of the group through the single  |          | in the last transfer, requests are | ``+test=workload`` with    |
|      | read port (edges 5 to 12) and the      |          | raised at release, and an empty    | the header in every        |
|      | grant. A packet in the last transfer   |          | class queue is bypassed into the   | transfer position, and the |
|      | reached the north pins in cycle 23     |          | exit queue, giving cycle 20.       | bench's latency assertions |
|      | against 22, and a grant requested from |          |                                    |                            |
|      | the output queue added up to six more. |          |                                    |                            |
+------+----------------------------------------+----------+------------------------------------+----------------------------+
| R5   | Link 0 streams A0 (class 1), X0 (class | serious  | Packets take their grants in       | ``+test=deadlock``,        |
|      | 2), Y0 (class 1) and link 1 the        |          | stream order, and a class granted  | message model              |
|      | mirror. Class 1 is granted to link 1   |          | ahead of its packet is released on |                            |
|      | and class 2 to link 0, and each link   |          | a yield (R33). A packet starts     |                            |
|      | waits for the other's class for good.  |          | only when its last flit is         |                            |
|      |                                        |          | released, and an idle owner        |                            |
|      |                                        |          | releases on a yield.               |                            |
+------+----------------------------------------+----------+------------------------------------+----------------------------+
| R6   | A packet spanning groups 20 and 21     | serious  | A packet starts only when          | ``+test=stall`` (one       |
|      | held class 2 while group 21 was        |          | complete, and the far transmitter  | fabric class stalled for a |
|      | replayed (about 64 cycles at an        |          | spends all of a packet's class     | long time with traffic in  |
|      | outside round trip of 40). Another     |          | credits before its header, so a    | the others)                |
|      | link's class 2 output queue filled,    |          | started packet always completes.   |                            |
|      | its hold buffer read stopped and its   |          |                                    |                            |
|      | other classes stopped with it. Since   |          |                                    |                            |
|      | packets no longer span groups (R16)    |          |                                    |                            |
|      | this case does not arise.              |          |                                    |                            |
+------+----------------------------------------+----------+------------------------------------+----------------------------+
| R7   | A core reset comes alone while the far | serious  | Each slice requests link init on   | ``+test=resets`` (core     |
|      | end keeps running. About 54 hold       |          | leaving reset and discards         | reset in mid-traffic       |
|      | credits are outstanding when ``rst_n`` |          | transfers until a good group with  | against a far end that is  |
|      | falls and nothing is owed after reset, |          | init set and sequence 0 passes.    | not reset, first transfer  |
|      | so the far transmitter runs out and    |          | The far transmitter then restores  | mid-group)                 |
|      | stops. A first accepted group can      |          | its credits. The fabric is reset   |                            |
|      | start mid-group with a stale sequence  |          | with ``rst_n``.                    |                            |
|      | number.                                |          |                                    |                            |
+------+----------------------------------------+----------+------------------------------------+----------------------------+
| R8   | A register behind a clock gate that is | moderate | Every gate's enable is forced on   | Four-state simulation with |
|      | off during reset (the arbiter's        |          | while its domain's reset is        | reset asserted while the   |
|      | outstanding count, for example) gets   |          | asserted.                          | gates are off              |
|      | no edge, so it keeps its value or      |          |                                    |                            |
|      | stays unknown from power-up.           |          |                                    |                            |
+------+----------------------------------------+----------+------------------------------------+----------------------------+
| R9   | Macro clock pins 60 ps ahead of the    | serious  | The offset is at most 30 ps with   | Skew script over all sinks |
|      | register leaves used the whole skew    |          | the register leaves within 30 ps,  | of each partition, hold at |
|      | limit of 60 ps. At FF the offset       |          | and the macro inputs get 2% of the | FF on the routed           |
|      | shrinks to about 33 ps while the       |          | hold-fix budget.                   | partitions                 |
|      | typical-only macro hold stays at 55 ps |          |                                    |                            |
|      | with derate, so about 5,500 macro      |          |                                    |                            |
|      | inputs still needed hold buffers.      |          |                                    |                            |
+------+----------------------------------------+----------+------------------------------------+----------------------------+
| R10  | The hold-fix budget of 1% + 2% + 2% +  | minor    | 2% at the macro inputs, 2% at the  | Hold-buffer share script   |
|      | 2% reserve summed to 7.0%, which the   |          | boundaries, 2% elsewhere and 0.5%  | on the routed top          |
|      | requirement of under 7% does not allow |          | reserve, 6.5% in all.              |                            |
|      | once the reserve is spent.             |          |                                    |                            |
+------+----------------------------------------+----------+------------------------------------+----------------------------+
| R11  | Link 0 owns class B and link 1 owns    | serious  | On a yield realign closes the      | ``+test=deadlock``         |
|      | class A. Link 0 streams B(5), A(17),   |          | class's partial word at the packet |                            |
|      | B(4) and link 1 the mirror. The fifth  |          | end and sends it short, and the    |                            |
|      | flit of B(5) waits in realign for      |          | link releases the class with that  |                            |
|      | B(4), the 17-flit packet fills the A   |          | word. The class credits already    |                            |
|      | output queue and stops the read, and   |          | charged cover the extra word.      |                            |
|      | neither owner reaches a packet end.    |          |                                    |                            |
+------+----------------------------------------+----------+------------------------------------+----------------------------+
| R12  | Transfers discarded during the replay  | serious  | On a replay request the far        | ``+test=errors`` (repeated |
|      | wait never occupy an entry, so their   |          | transmitter restores the hold      | errors, credit balance     |
|      | hold credits never return. Repeated    |          | credits of every transfer that it  | checked at the end)        |
|      | errors drain the far transmitter's     |          | sent from the replayed group on.   |                            |
|      | hold credits until the link stops.     |          | The slice returns credits only for |                            |
|      |                                        |          | entries read out and never writes  |                            |
|      |                                        |          | into a full buffer, where the      |                            |
|      |                                        |          | transfer fails its group.          |                            |
+------+----------------------------------------+----------+------------------------------------+----------------------------+
| R13  | A link sends one 1-flit packet and     | serious  | After a yield realign closes the   | ``+test=deadlock``         |
|      | then 4-flit packets at line rate in    |          | word at the next packet end even   |                            |
|      | one class. Every word holds the last   |          | when more flits of the class have  |                            |
|      | flit of one packet and the first three |          | been released, and the link        |                            |
|      | of the next, so no word ends at a      |          | releases the class with that word. |                            |
|      | packet end and the link never releases |          |                                    |                            |
|      | the class.                             |          |                                    |                            |
+------+----------------------------------------+----------+------------------------------------+----------------------------+
| R14  | Lent class credits stay with a far     | serious  | After 64 idle cycles in a class    | ``+test=shared``           |
|      | transmitter that has gone idle in the  |          | the far transmitter gives back its |                            |
|      | class, so the next link in that class  |          | credits above the reserve in the   |                            |
|      | runs on its reserve at about 12% of    |          | control flit's giveback field      |                            |
|      | line rate.                             |          | (bits 63:48, 4 bits a class), and  |                            |
|      |                                        |          | the queue partition adds them to   |                            |
|      |                                        |          | the pool.                          |                            |
+------+----------------------------------------+----------+------------------------------------+----------------------------+
| R15  | The fabric's initial credits arrive    | serious  | Each class port asserts            | ``+test=resets``           |
|      | while the class ports are still in     |          | ``fabC_ready`` once it is out of   |                            |
|      | reset and are lost, so a port never    |          | reset, and the fabric returns its  |                            |
|      | sends.                                 |          | initial credits only after it sees |                            |
|      |                                        |          | it.                                |                            |
+------+----------------------------------------+----------+------------------------------------+----------------------------+
| R16  | A 17-flit packet whose header is in    | serious  | A packet never spans replay        | Latency phase of           |
|      | the last transfer of a group is        |          | groups. The far transmitter ends a | ``+test=workload``, and    |
|      | requested only when the next group is  |          | group early when the next packet   | the bench's latency        |
|      | released, and its first word reaches   |          | does not fit (the longest packet   | assertions                 |
|      | the pins in cycle 25 against 22.       |          | and its control flit take five     |                            |
|      |                                        |          | transfers), and a group with a     |                            |
|      |                                        |          | packet open at its control flit    |                            |
|      |                                        |          | fails.                             |                            |
+------+----------------------------------------+----------+------------------------------------+----------------------------+
| R17  | A replayed group arriving right behind | serious  | The hold buffer is written three   | ``+test=errors``, slice    |
|      | a discarded group was partly lost. The |          | cycles after the input register,   | pipeline model             |
|      | discarded group's verdict came after   |          | after the verdicts of all earlier  |                            |
|      | the first transfers of the replayed    |          | groups (the verdict on a group's   |                            |
|      | group had been written behind it, and  |          | last transfer is registered at     |                            |
|      | the rollback of the write pointer cut  |          | edge 4). A discarded group thus    |                            |
|      | them off. Under go-back-N this repeats |          | returns the write pointer to the   |                            |
|      | at every retry, a livelock.            |          | committed pointer before any later |                            |
|      |                                        |          | transfer is written.               |                            |
+------+----------------------------------------+----------+------------------------------------+----------------------------+
| R18  | The link initialization group of link  | serious  | While ``txN_init_req`` stays high  | Message model (variant     |
|      | 0 is corrupted after reset. The slice  |          | the far transmitter restarts its   | init_no_repeat deadlocks); |
|      | discards every group and sends no      |          | init sequence whenever 64 cycles   | bench far-end model        |
|      | replay request during initialization,  |          | pass without an ack of its init    | repeats the restart; a     |
|      | so nothing restarts the far end and    |          | group, so a lost init group costs  | directed lost-init-group   |
|      | the link stays stopped.                |          | only time.                         | run is not written yet     |
+------+----------------------------------------+----------+------------------------------------+----------------------------+
| R19  | Link 0 is granted class 2 for X0 and   | serious  | A link never releases a class      | Message model (variant     |
|      | releases it as idle before X0's first  |          | while a packet of that class that  | release_while_unsent       |
|      | word is formed, then releases class 1  |          | holds its grant is not yet sent in | deadlocks); the slice      |
|      | with A0 still in the packer. Link 1    |          | full, and idle cycles count only   | keeps covered packets      |
|      | does the mirror. The request pointer   |          | while no such packet waits.        | until sent; a directed     |
|      | has passed those packets, so no class  |          |                                    | bench run is not written   |
|      | is requested again and both links      |          |                                    | yet                        |
|      | stop.                                  |          |                                    |                            |
+------+----------------------------------------+----------+------------------------------------+----------------------------+
| R20  | Entry 43 of link 0 holds the tail of   | serious  | The hold buffer reads the flits    | ``+test=deadlock``,        |
|      | A0 (class 1, started) and the header   |          | ahead of the first uncovered       | ``+test=shared``           |
|      | of X0, whose class link 1 owns. The    |          | header on their own and frees the  | (run bench-1)              |
|      | entry was read only when every header  |          | entry when its last flit is read.  |                            |
|      | in it held a grant, so A0 never ended  |          |                                    |                            |
|      | and link 0 could not release class 1.  |          |                                    |                            |
|      | Link 1 stopped the same way.           |          |                                    |                            |
+------+----------------------------------------+----------+------------------------------------+----------------------------+
| R21  | The queue's fabric outputs meet their  | moderate | Hold buffers on output ports that  | Runs flat-1, extract-1,    |
|      | 390 ps budget in the sign-off timer    |          | miss setup are trimmed in the      | handoff-1, top-7           |
|      | and miss it by about 30 ps in the      |          | change-order round, through the    |                            |
|      | layout tool, on the same parasitics.   |          | port's own buffer. The budget's    |                            |
|      | The two timers read the budget's       |          | reading stays open.                |                            |
|      | reference register at its late and its |          |                                    |                            |
|      | early arrival.                         |          |                                    |                            |
+------+----------------------------------------+----------+------------------------------------+----------------------------+
| R22  | Two ring requests whose headers are 9  | minor    | The node stays busy for 10         | ``+test=ring_spacing``,    |
|      | ring_clk cycles apart are both         |          | ring_clk cycles from the header of | ``+test=ring_cut``         |
|      | answered normally, where the interface |          | every request that reserves it,    |                            |
|      | specification (section 10.1) refuses   |          | whatever its outcome, and a        |                            |
|      | the second of two requests closer than |          | refused request leaves it as it    |                            |
|      | 10 cycles. After a write cut short the |          | was. A read is launched only once  |                            |
|      | window ended 7 or 8 cycles after its   |          | its frame is whole, so a read cut  |                            |
|      | header, and a read cut short was       |          | short is refused and not           |                            |
|      | answered without the error status.     |          | performed.                         |                            |
+------+----------------------------------------+----------+------------------------------------+----------------------------+
| R23  | The four-state check saw a lost reset  | moderate | One register or gate clock is      | make xcheck-fault, xcheck- |
|      | force at 2 of the 14 clock gate sites, |          | observed behind every site, on the | netlist-fault (run         |
|      | because the registers behind the       |          | RTL and the final netlists, with   | xcheck-1)                  |
|      | others are masked before any port.     |          | one fault case per site.           |                            |
+------+----------------------------------------+----------+------------------------------------+----------------------------+
| R24  | The top's detailed route kept 690 to   | moderate | Global route capacity on M6 and M7 | Run top-7                  |
|      | 918 violations in the strips of the    |          | is cut over those strips, and the  |                            |
|      | partitions beside the station row,     |          | top's M5 strap pairs are spread to |                            |
|      | where the links' buses crossed on M6   |          | 10.8 um.                           |                            |
|      | over the partitions' own M5 pins.      |          |                                    |                            |
+------+----------------------------------------+----------+------------------------------------+----------------------------+
| R25  | Built at the clock stage, the scan     | moderate | Every buffer of the tree is kept   | Run top-7 (trial b and     |
|      | enable tree was sized down by repair,  |          | from resizing.                     | build)                     |
|      | which sees the enable as a constant,   |          |                                    |                            |
|      | to 1.2 ns of slew at the station       |          |                                    |                            |
|      | registers.                             |          |                                    |                            |
+------+----------------------------------------+----------+------------------------------------+----------------------------+
| R26  | A tie cell whose buffers were removed  | minor    | Dead tie cells are removed with    | Run flat-1, top-7          |
|      | as dead stayed on a net with no load   |          | dead buffers.                      |                            |
|      | and no wire, which flat timing counted |          |                                    |                            |
|      | as unannotated.                        |          |                                    |                            |
+------+----------------------------------------+----------+------------------------------------+----------------------------+
| R27  | Router jumpers on M1 crossed cells     | minor    | M2 is the top's lowest routing     | Runs top-7, top-8          |
|      | beside their own V0 and broke          |          | layer. The partitions keep M1,     |                            |
|      | V0.M1.AUX.3.                           |          | since without it neither routed    |                            |
|      |                                        |          | clean, and one marker in the slice |                            |
|      |                                        |          | and one in the queue partition     |                            |
|      |                                        |          | stay open.                         |                            |
+------+----------------------------------------+----------+------------------------------------+----------------------------+
| R28  | Slice outputs with a BUFx2 port buffer | minor    | The round buffers such a net just  | Runs top-7, top-8          |
|      | drove long top wires into a BUFx12f,   |          | outside the partition's halo and   |                            |
|      | over the slew limit at SS, and the     |          | works to 0.28 ns.                  |                            |
|      | change-order round could not size the  |          |                                    |                            |
|      | partition's driver.                    |          |                                    |                            |
+------+----------------------------------------+----------+------------------------------------+----------------------------+
| R29  | The drop analysis takes a partition's  | serious  | Both rails' bumps lie on the same  | Runs drop-2, top-7, top-8  |
|      | current in at one node per pin box.    |          | rows, which took VSS to 2.76%.     |                            |
|      | The slices' 0.12 um straps fed each    |          | Supply pads on the slices' straps  |                            |
|      | node through one V5 column, and the    |          | broke the router's rectangle rule  |                            |
|      | top read 3.39%.                        |          | on M5 and were taken back. VDD     |                            |
|      |                                        |          | stays open at 3.21%.               |                            |
+------+----------------------------------------+----------+------------------------------------+----------------------------+
| R30  | The extraction of the top's change-    | moderate | The round swaps cells to SLVT,     | Run top-8                  |
|      | order round read a station's path into |          | sizes up slow drivers and trims    |                            |
|      | the queue at +23.0 ps where sign-off   |          | hold buffers on every path within  |                            |
|      | read -0.2 ps, 17 ps of it in the       |          | 30 ps of setup.                    |                            |
|      | H-tree's long wires, and the round     |          |                                    |                            |
|      | kept a hold buffer with 345 ps of hold |          |                                    |                            |
|      | slack on it.                           |          |                                    |                            |
+------+----------------------------------------+----------+------------------------------------+----------------------------+
| R31  | Repair after placement removed the     | minor    | The buffer that each of these      | Run top-8                  |
|      | port buffers of rst_n, ring_rst_n and  |          | ports drives is kept from repair.  |                            |
|      | test_mode, which have no clocked port  |          |                                    |                            |
|      | budget, and left the ports bare.       |          |                                    |                            |
+------+----------------------------------------+----------+------------------------------------+----------------------------+
| R32  | The slice's timing view gave its clock | minor    | The slice's round keeps 6 ps of    | Run top-8                  |
|      | pin a minimum period 0.19 ps over the  |          | setup in hand.                     |                            |
|      | 709 ps clock, so the top failed its    |          |                                    |                            |
|      | minimum period check at all four       |          |                                    |                            |
|      | slices.                                |          |                                    |                            |
+------+----------------------------------------+----------+------------------------------------+----------------------------+
| R33  | A link requested a packet's class only | serious  | A link requests every class that   | ``+test=latency_classes``, |
|      | once the packet before it held its     |          | an uncovered header needs, one per | ``+test=latency_groups``;  |
|      | grant. In a group of packets of        |          | cycle, from the write of the       | message model (variant     |
|      | classes 0, 1, 2 and 3 on an idle block |          | header's transfer, and the classes | early_grant_held           |
|      | each further class waited a whole      |          | of a group in the order of their   | deadlocks),                |
|      | grant round trip, and the first words  |          | first headers. Headers still take  | ``+test=grant_ahead``,     |
|      | of the second, third and fourth        |          | grants in stream order. A class    | ``+test=grant_ahead_all``  |
|      | packets reached the pins in cycles 27, |          | granted ahead of its packet holds  |                            |
|      | 33 and 39 against 22.                  |          | none and is released on a yield or |                            |
|      |                                        |          | when idle.                         |                            |
+------+----------------------------------------+----------+------------------------------------+----------------------------+
| R34  | At ``CLASS_ENTRIES`` 1 the read        | serious  | At ``CLASS_ENTRIES`` 1 the         | Latency phase and          |
|      | admission counted each read stage      |          | admission counts the flits of the  | ``+test=latency_spread``,  |
|      | holding flits of a class as a whole    |          | carry and of both read stages as   | one-class groups of        |
|      | output queue entry. For a packet from  |          | the full words they will fill,     | ``+test=latency_groups``,  |
|      | slot 3 of one transfer to slot 2 of    |          | since no short word closes while a | both at ``CLASS_ENTRIES``  |
|      | the next, the second read waited until |          | read holds flits of a covered,     | 1 (``make                  |
|      | the first flit reached the carry, and  |          | unpacked packet. With more entries | latency-entries1``)        |
|      | the first word came in cycle 23        |          | a stage still counts as an entry,  |                            |
|      | against 22.                            |          | which meets the bound there.       |                            |
+------+----------------------------------------+----------+------------------------------------+----------------------------+
| R35  | A resent group ``E`` whose last        | serious  | The timer runs 70 cycles from      | ``+test=replay_window``    |
|      | transfer is at the PCS pins 59 to 64   |          | request to repeat, so the repeat   | with the resend ending at  |
|      | cycles after the request at the pins   |          | is at the pins in cycle ``R + 70`` | ``R + 59`` to ``R + 65``,  |
|      | is followed by a repeated request. The |          | and a good group ``E`` that ends   | and the repeats of         |
|      | timer counted 64 cycles from the       |          | by ``R + 64`` prevents it. The     | ``+test=errors``           |
|      | internal request, two cycles before    |          | compare is registered.             |                            |
|      | the pins, and only the verdict, four   |          |                                    |                            |
|      | cycles after the group, cancelled it,  |          |                                    |                            |
|      | so the window at the pins was 58       |          |                                    |                            |
|      | cycles.                                |          |                                    |                            |
+------+----------------------------------------+----------+------------------------------------+----------------------------+
| R36  | A far end short of hold credits        | serious  | The far transmitter ends the group | ``+test=replay_late``,     |
|      | finishes its group in progress before  |          | in progress at once with a closing | message model (variant     |
|      | it resends, as the former rule R5      |          | transfer that needs no credit and  | replay_late)               |
|      | required, so its resend can come after |          | resends within 40 cycles of the    |                            |
|      | the 64-cycle repeat. The repeat then   |          | request. Restored credits are      |                            |
|      | restores the credits of the copy that  |          | spent only after the closing       |                            |
|      | the slice holds, the far end counts 65 |          | transfer.                          |                            |
|      | credits for 64 entries, and the extra  |          |                                    |                            |
|      | credit fails a good group.             |          |                                    |                            |
+------+----------------------------------------+----------+------------------------------------+----------------------------+
| R37  | Every transfer of link 0 is lost for   | serious  | After 64 cycles without a          | ``+test=window_loss``,     |
|      | 300 cycles. The far end spends its 64  |          | transfer, while it holds an        | message model (variant     |
|      | hold credits and may send nothing, and |          | unacknowledged group, the far      | window_loss)               |
|      | the slice, which has discarded         |          | transmitter sends a probe, a       |                            |
|      | nothing, never requests a replay. The  |          | closing transfer that needs no     |                            |
|      | link stops for good.                   |          | credit and that the slice fails,   |                            |
|      |                                        |          | so the slice requests the replay.  |                            |
+------+----------------------------------------+----------+------------------------------------+----------------------------+
| R38  | A core reset hits link 0 while its     | serious  | On an init request the far         | ``+test=reset_midgroup``,  |
|      | hold buffer is full and its far end    |          | transmitter ends the group in      | message model (variant     |
|      | holds no credit with a group open. The |          | progress with a closing transfer   | reset_midgroup)            |
|      | reset returns no credit, the far end   |          | and restarts at once. The slice    |                            |
|      | cannot finish the group before it      |          | discards it and frees the entries  |                            |
|      | restarts, and ``txN_init_req`` stays   |          | before the init group is written.  |                            |
|      | high for good.                         |          |                                    |                            |
+------+----------------------------------------+----------+------------------------------------+----------------------------+
| R39  | A far end keeping the former probe     | serious  | The far transmitter sends a probe  | ``+test=stalled_resend``,  |
|      | rule resends group 127 whole after a   |          | only while a group ahead of the    | message model (variant     |
|      | closing transfer ended its first copy  |          | group in progress, or of the group | stalled_resend)            |
|      | at 2 of its 5 transfers. The resend    |          | it will send next, is              |                            |
|      | waits more than 64 cycles for hold     |          | unacknowledged, so a probe never   |                            |
|      | credits with group 126 acknowledged,   |          | ends a copy of the group that the  |                            |
|      | and a probe ends it. The request that  |          | slice expects. The block is        |                            |
|      | the probe raises meets a later copy of |          | unchanged.                         |                            |
|      | 127. It restores the credits of a copy |          |                                    |                            |
|      | that the slice accepted, or it is      |          |                                    |                            |
|      | ignored against a copy in progress and |          |                                    |                            |
|      | the 4 credits of the ended copy are    |          |                                    |                            |
|      | lost, or it restores only those 4 and  |          |                                    |                            |
|      | the resend overruns its 40 cycles.     |          |                                    |                            |
+------+----------------------------------------+----------+------------------------------------+----------------------------+
| R40  | With every link sending in every class | serious  | A class that a link has owned      | ``+test=class_share``      |
|      | a class granted ahead of its packet    |          | under a yield is requested only    | (run bench-2), message     |
|      | was released again on the yield of the |          | for the link's first packet        | model (variant             |
|      | other waiting links and requested      |          | without a grant, until the link's  | early_grant_held)          |
|      | again, so each class port carried 10   |          | stream is empty. The class is      |                            |
|      | to 15% of cycles in words against      |          | found with the grants of the same  |                            |
|      | about 20%.                             |          | cycle, and the arbiter grants in   |                            |
|      |                                        |          | the cycle in which a release       |                            |
|      |                                        |          | arrives.                           |                            |
+------+----------------------------------------+----------+------------------------------------+----------------------------+
| R41  | The top's change-order round timed the | moderate | The round's setup passes, hold     | make handoff-ports (run    |
|      | fabric outputs from a reference        |          | trimming among them, time the      | top-11)                    |
|      | register chosen over both corners,     |          | transmit and fabric outputs as the |                            |
|      | with credit for the tree it shares     |          | hand-off views do, from the slow   |                            |
|      | with the path, 21 ps better than the   |          | corner's early arrival of the      |                            |
|      | hand-off views. It kept two hold       |          | register nearest the mean.         |                            |
|      | buffers ahead of fab1_data[5], which   |          |                                    |                            |
|      | then missed its budget by 17.0 ps in   |          |                                    |                            |
|      | the top's Liberty.                     |          |                                    |                            |
+------+----------------------------------------+----------+------------------------------------+----------------------------+
| R42  | Sizing up drivers on failing paths     | minor    | A load over the limit whose driver | Sign-off electrical check  |
|      | left a BUFx24 alone on a 234 um wire,  |          | is within it gets a repeater       | (run top-11)               |
|      | with 355 ps of slew at its far end,    |          | halfway to its farthest such load. |                            |
|      | over the 320 ps limit, which no larger |          |                                    |                            |
|      | driver mends.                          |          |                                    |                            |
+------+----------------------------------------+----------+------------------------------------+----------------------------+
