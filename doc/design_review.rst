.. ==========================================================================
.. design_review.rst : Purleywood-RDI review findings and their fixes
.. ==========================================================================

=============================
Purleywood-RDI design review
=============================

1. Scope
========

The plan and the specification were reviewed against the requirements by
working concrete cases through them: area and pin counts against the
floorplan, timing budgets across the boundaries and corners, the clock and
power plans, and the hazards of the design itself. A row is entered only for a
fault that a case shows. Rows R1 to R13 are fixed in the specification and the
plan. Rows R14 to R24 were found by the specification's own review and are
fixed in it. Later work that changes the architecture is
reviewed in the same way, and its rows are added here. Rows R25 onward come
from the review of the landed RTL against its first placement at both levels.

A fault is serious when it delivers wrong data under a valid flag, loses lock
or misses a sign-off target. A medium fault does harm only in a narrow case,
such as an operator action or a reset in one window of a transfer, or it
overstates a margin. A minor fault leaves an outcome that the testbench cannot
decide, or a detail of the plan that cannot be built as written.

2. Findings
===========

The following table gives each finding with its fix and the test or run that
covers it. The runs are those of the top-level testbench. Tearing of a
register under a crossing cannot be shown in simulation, so R16 to R18 rest on
the crossing check of sign-off as well.

+------+------------------------------------------------+----------+--------------------------------------------+----------------------+
| No.  | Failing case                                   | Severity | Fix, or reason for none                    | Test or run          |
+======+================================================+==========+============================================+======================+
| R1   | Elastic buffer with a full test on the write   | serious  | Writes have no full test. A slip is judged | phase                |
|      | side and a start at half depth. At depth 6 the |          | on the read side against a fill window     |                      |
|      | write side sees the buffer full at its first   |          | derived from synchroniser lag, the 250 ps  |                      |
|      | overwrite at every phase, so the lane slips    |          | pointer bound and one lane cycle of wander |                      |
|      | and relocks without end. At depth 4 no start   |          | each way (specification, section 5.4).     |                      |
|      | fill works at any phase, and with 600 ps of    |          | Depth 6 is the only depth from 4 to 6 that |                      |
|      | pointer delay entry 0 is overwritten unseen    |          | holds.                                     |                      |
|      | before it is read.                             |          |                                            |                      |
+------+------------------------------------------------+----------+--------------------------------------------+----------------------+
| R2   | Depth 5 with pointers over 5 states. No cyclic | serious  | Pointers count over twice the depth (12    | Gray step assertion, |
|      | Gray code of odd length exists, so the wrap    |          | states) in the middle twelve codes of the  | active in every run  |
|      | changes two bits and can be sampled as a       |          | 4-bit reflected Gray code.                 |                      |
|      | backward step or a non-code. With pointers     |          |                                            |                      |
|      | over exactly the depth, full and empty also    |          |                                            |                      |
|      | look alike.                                    |          |                                            |                      |
+------+------------------------------------------------+----------+--------------------------------------------+----------------------+
| R3   | Lanes skewed by 32 cycles, and the latest lane | serious  | Running lanes keep their deskew. The       | relock, offsets,     |
|      | relocks one cycle later. The earliest lane     |          | latest lane aligns at 2, a first alignment | resets               |
|      | would need 33 and a deskew error is raised     |          | takes leads up to 34 and a relock up to    |                      |
|      | although the line has not changed. At smaller  |          | 38, so a lane relocks after a restart of   |                      |
|      | skews one lane's relock moved every running    |          | its buffer (row D2). Only a lane that      |                      |
|      | lane's remainder and repeated a slice          |          | cannot fit raises the error and realigns   |                      |
|      | mid-stream.                                    |          | all lanes.                                 |                      |
+------+------------------------------------------------+----------+--------------------------------------------+----------------------+
| R4   | rst_lane_n alone asserted while the write      | serious  | Both partition resets are synchronised     | resets, resetsweep   |
|      | pointer wraps. The pointer jumps two Gray bits |          | into both domains, both pointers are held  |                      |
|      | and the core reads a stale entry under         |          | at zero while either is asserted, and each |                      |
|      | rs_valid. rst_core_n alone leaves the writer   |          | minimum reset length covers the other      |                      |
|      | running and restarts the reader from 0 at an   |          | domain's synchroniser.                     |                      |
|      | arbitrary fill.                                |          |                                            |                      |
+------+------------------------------------------------+----------+--------------------------------------------+----------------------+
| R5   | A configuration register is written, then      | serious  | After a core reset the configuration is    | reload               |
|      | rst_core_n pulses alone. The core copy returns |          | sent again before the core datapath is     |                      |
|      | to its default while the register reads back   |          | released, and accesses to core-side        |                      |
|      | the written value, and a write in flight is    |          | registers are not acknowledged until then. |                      |
|      | acknowledged and then lost.                    |          |                                            |                      |
+------+------------------------------------------------+----------+--------------------------------------------+----------------------+
| R6   | The latency table left out the bank write edge | medium   | Recounted edge by edge to 12 cycles, with  | latency check,       |
|      | and counted unevenly, so it overstated the     |          | the packer output register taking the      | relock, offsets      |
|      | spare cycles.                                  |          | newest slice straight from the aligner.    |                      |
|      |                                                |          | Two cycles are spare against the limit of  |                      |
|      |                                                |          | 14.                                        |                      |
+------+------------------------------------------------+----------+--------------------------------------------+----------------------+
| R7   | With 100 ps of core skew, lane 3's output      | serious  | The east output registers are fed from     | flat clock report,   |
|      | registers can sit 60 ps from the mean of all   |          | matched taps within 40 ps of their mean,   | sign-off clocks      |
|      | output registers. Every plan target passes,    |          | and each lane's capture registers sit      | check                |
|      | but the sign-off port-register check (47 ps at |          | within 40 ps of their lane clock's mean,   |                      |
|      | 941 ps) fails.                                 |          | at both corners.                           |                      |
+------+------------------------------------------------+----------+--------------------------------------------+----------------------+
| R8   | Core tree from the south port to partition     | serious  | SLVT clock cells on the trunk and in both  | flat clock report    |
|      | flops built with the flow's default RVT clock  |          | levels' trees, with a segment budget of    |                      |
|      | cells: 260 + 80 + 90 + 250 = 680 ps against    |          | 500 ps.                                    |                      |
|      | the cap of 595 ps.                             |          |                                            |                      |
+------+------------------------------------------------+----------+--------------------------------------------+----------------------+
| R9   | Over the bank column the top had only M5 and   | serious  | M6 straps over the column, placed between  | sign-off grid and ir |
|      | M7 straps. Both run vertically and never meet, |          | the east-bus tracks, join M5 and M7.       | checks of the top    |
|      | so the 60 mW of the banks had no path to the   |          |                                            |                      |
|      | M7 sources.                                    |          |                                            |                      |
+------+------------------------------------------------+----------+--------------------------------------------+----------------------+
| R10  | The east bus was to cross the banks on M5 to   | minor    | The bus crosses the banks on M6.           | floorplan check, top |
|      | M7, but only M6 runs horizontally above the    |          |                                            | routing              |
|      | banks' obstruction on M1 to M4.                |          |                                            |                      |
+------+------------------------------------------------+----------+--------------------------------------------+----------------------+
| R11  | One rs_valid shared by all lanes could not     | serious  | Each elastic-buffer entry carries the      | validloss, relock    |
|      | mark a single lane's data bad, and a loss of   |          | lane's valid and lock bits. rs_valid has   |                      |
|      | lock never reached the core. A lane that lost  |          | one bit a lane, low from the loss until    |                      |
|      | lock kept delivering data under rs_valid.      |          | all five branches output only data written |                      |
|      |                                                |          | after the relock.                          |                      |
+------+------------------------------------------------+----------+--------------------------------------------+----------------------+
| R12  | The configuration was restored only after a    | serious  | The core-to-lane handshake runs            | reload, resets       |
|      | core reset. A lane reset left the lane side    |          | continuously, and the lane copy is invalid |                      |
|      | without its copy until the next core reset,    |          | after a lane reset until it is fetched     |                      |
|      | and after a management reset the core kept     |          | again. After a management reset the        |                      |
|      | values that the registers no longer held.      |          | defaults are sent to the core. The         |                      |
|      |                                                |          | management holding register has no reset,  |                      |
|      |                                                |          | so a management reset in a transfer cannot |                      |
|      |                                                |          | tear the word that the core takes.         |                      |
+------+------------------------------------------------+----------+--------------------------------------------+----------------------+
| R13  | Resets were asserted asynchronously into logic | serious  | Two ordinary flip-flops after the clear    | resets, resetsweep,  |
|      | that uses them as synchronous resets, so a     |          | stages of each reset synchroniser          | reset crossings in   |
|      | reset falling just before an edge could reach  |          | synchronise the assertion too. Their edges | sign-off             |
|      | some registers on that edge and others on the  |          | are counted into the minimum reset         |                      |
|      | next.                                          |          | lengths.                                   |                      |
+------+------------------------------------------------+----------+--------------------------------------------+----------------------+
| R14  | No lane aligned, P = 1024. All four lanes are  | serious  | Fixed in the specification (6.7): a lane   | relock (no directed  |
|      | ready and lane 0's marker is recorded at c =   |          | that stops being ready, or a REALIGN,      | case yet)            |
|      | 100. Lane 0 then slips (or is reset and        |          | discards the set being recorded, and       |                      |
|      | relocks with LOCK_GOOD = 0), its markers now   |          | recording starts again when all four lanes |                      |
|      | arrive at c = 98, and it is ready again at     |          | are ready.                                 |                      |
|      | once because its hold-off starts only at a     |          |                                            |                      |
|      | loss of alignment. The last lane's marker      |          |                                            |                      |
|      | completes the set, and lane 0 is aligned from  |          |                                            |                      |
|      | its stale arrival. rs_valid[0] is then high    |          |                                            |                      |
|      | over symbols 2 cycles off the other lanes      |          |                                            |                      |
|      | until lane 0's next marker removes its         |          |                                            |                      |
|      | alignment, up to P cycles later.               |          |                                            |                      |
+------+------------------------------------------------+----------+--------------------------------------------+----------------------+
| R15  | All lanes aligned at P = 1024, then            | medium   | Fixed in the specification (5.2, 6.7): a   | partition config     |
|      | MARKER_PERIOD is written to 200. The period    |          | new period takes effect in each lane at    | (lock_good_lowered,  |
|      | counters and the deskew counter may stand      |          | its next expected marker, the deskew       | lock_good_raised,    |
|      | above the new P - 1, where their behaviour is  |          | counter wraps at the first cycle at or     | lock_bad_lowered,    |
|      | not given (a counter that wraps only on        |          | above the new P - 1, and lanes whose       | lock_bad_cleared),   |
|      | equality runs to 4095 first). The deskew       |          | markers move lose alignment and realign.   | top reload           |
|      | counter changes its modulus a lane transfer    |          | The change is stated as not hitless.       | (lock_bad_lowered,   |
|      | before the lanes do, and R0 and every d were   |          |                                            | lock_good_lowered)   |
|      | taken modulo the old P, so lanes lose          |          |                                            |                      |
|      | alignment one at a time and a lane that        |          |                                            |                      |
|      | relocks meanwhile gets a deskew against a      |          |                                            |                      |
|      | reference of the old period. A management      |          |                                            |                      |
|      | reset with a non-default period in use, and    |          |                                            |                      |
|      | LOCK_CONFIG lowered below a count in progress, |          |                                            |                      |
|      | are alike.                                     |          |                                            |                      |
+------+------------------------------------------------+----------+--------------------------------------------+----------------------+
| R16  | rst_core_n clears the core-side holding        | medium   | Fixed in the specification (2.3): the      | resetsweep,          |
|      | register of the continuous core-to-lane        |          | core-side holding register of the          | crossings check      |
|      | handshake. A clear that lands in the setup     |          | core-to-lane handshake has no reset.       |                      |
|      | window of the lane edge copying it gives the   |          |                                            |                      |
|      | lane config_valid high with MARKER_PERIOD      |          |                                            |                      |
|      | partly cleared, and the lane keeps that period |          |                                            |                      |
|      | until the management side has sent the         |          |                                            |                      |
|      | configuration again.                           |          |                                            |                      |
+------+------------------------------------------------+----------+--------------------------------------------+----------------------+
| R17  | A clearing write of 1 to DESKEW_ERRORS (0x028) | medium   | Fixed in the specification (7.4): a        | resets (no directed  |
|      | waits in the command crossing when rst_mgmt_n  |          | management reset drops the request without | case yet), crossings |
|      | clears the command register, at the edge at    |          | changing the command's offset and data     | check                |
|      | which the core copies it. Offset bit 3         |          | registers.                                 |                      |
|      | resolves to 0, the core decodes CONTROL        |          |                                            |                      |
|      | (0x020) with bit 0 set and performs a REALIGN. |          |                                            |                      |
+------+------------------------------------------------+----------+--------------------------------------------+----------------------+
| R18  | A read of SLIP_COUNT0 is in flight, and the    | medium   | Fixed in the specification (7.4): the core | resets (no directed  |
|      | management side has seen the core's            |          | read-data holding register has no reset    | case yet), crossings |
|      | acknowledge. rst_core_n clears the core        |          | and is copied only on the synchronised     | check                |
|      | read-data holding register as the management   |          | acknowledge.                               |                      |
|      | side copies it, and reg_rdata returns a value  |          |                                            |                      |
|      | that the counter never held.                   |          |                                            |                      |
+------+------------------------------------------------+----------+--------------------------------------------+----------------------+
| R19  | After a core reset the core datapath is held   | minor    | Fixed in the specification (7.3): the      | reload (no directed  |
|      | until the configuration arrives. If that hold  |          | frame counter, bank controllers and        | case yet)            |
|      | is read as stopping the frame counter or the   |          | packers run while the datapath is held, so |                      |
|      | bank writes, the hold-off of 128 cycles        |          | the lines fill with words whose flags are  |                      |
|      | counted from the core reset can expire with    |          | clear.                                     |                      |
|      | the lines not yet rewritten. The margin is 7   |          |                                            |                      |
|      | words (32 less the longest delay of 25), so a  |          |                                            |                      |
|      | configuration arriving more than 28 cycles     |          |                                            |                      |
|      | after the reset lets an aligned lane read      |          |                                            |                      |
|      | words from before the reset with their valid   |          |                                            |                      |
|      | flags set.                                     |          |                                            |                      |
+------+------------------------------------------------+----------+--------------------------------------------+----------------------+
| R20  | At a slip, status_running and status_locked    | minor    | Fixed in the interface: LOCK_LOSS counts a | registers, resets    |
|      | fall on the same edge, and LOCK_LOSS counts    |          | fall of status_locked only while the read  |                      |
|      | only while the read side is running, before or |          | side is still running, so a slip counts in |                      |
|      | after that edge. At a lane reset the           |          | SLIP_COUNT alone and a lane reset in       |                      |
|      | lane-domain synchroniser can assert first, so  |          | neither. The four unused Gray codes never  |                      |
|      | the write pointer jumps to zero (possibly      |          | occur (5.4).                               |                      |
|      | through a non-code whose decoding is not       |          |                                            |                      |
|      | given) while the read side still runs.         |          |                                            |                      |
|      | SLIP_COUNT and LOCK_LOSS may then each count   |          |                                            |                      |
|      | one, depending on phase.                       |          |                                            |                      |
+------+------------------------------------------------+----------+--------------------------------------------+----------------------+
| R21  | Two unaligned lanes' markers arrive in one     | minor    | Fixed in the specification (6.7): at most  | offsets              |
|      | cycle, both needing more deskew than a relock  |          | one deskew error is counted in a cycle.    |                      |
|      | allows. The error is raised and counted, but   |          |                                            |                      |
|      | DESKEW_ERRORS may add 1 or 2.                  |          |                                            |                      |
+------+------------------------------------------------+----------+--------------------------------------------+----------------------+
| R22  | REALIGN reaches the core in the cycle in which | minor    | Fixed in the specification (6.7): REALIGN  | registers            |
|      | a lane's marker aligns it, or while a          |          | wins over an alignment decided in its      |                      |
|      | first-alignment set is recorded. Whether the   |          | cycle and leaves the error bit as it is.   |                      |
|      | lane ends aligned, whether the set is kept,    |          |                                            |                      |
|      | whether hold-offs restart and whether the      |          |                                            |                      |
|      | deskew error bit is set are not given.         |          |                                            |                      |
+------+------------------------------------------------+----------+--------------------------------------------+----------------------+
| R23  | The core performs a read of SLIP_COUNT0 in the | minor    | Fixed in the specification (7.4): a read   | registers            |
|      | cycle in which a slip is counted. The old or   |          | returns the value from before that cycle's |                      |
|      | the new value may be returned.                 |          | event.                                     |                      |
+------+------------------------------------------------+----------+--------------------------------------------+----------------------+
| R24  | STATUS bit 13 (reference valid) is defined     | minor    | Fixed in the interface: bit 13 is high     | registers            |
|      | nowhere, DESKEW<l> of an unaligned lane may    |          | while some lane is aligned, DESKEW<l>      |                      |
|      | hold the last deskew or 0, and bits outside    |          | keeps its last value, and unlisted bits    |                      |
|      | the listed fields have no stated read value.   |          | read 0.                                    |                      |
+------+------------------------------------------------+----------+--------------------------------------------+----------------------+
| R25  | The packer keeps marker flags for all five     | minor    | The partition stops producing them,        | markers, workload    |
|      | branches and sends those of branches 1 to 4 on |          | because a user of the east ports needs one |                      |
|      | pack_flags into the banks, but only branch 0's |          | frame reference and the others follow from |                      |
|      | flag reaches a port (rs_frame). Lines b1 to b4 |          | it. Word 0 carries marker flags in branch  |                      |
|      | run at fixed delays from b0, so their flags    |          | 0's phase only and word 1 carries none, so |                      |
|      | tell the RS decoder nothing that rs_frame does |          | pack_flags shrinks from 16 to 12 bits. The |                      |
|      | not, and a fault in them shows at no port      |          | branches' flag histories were equal, so    |                      |
|      | (partition mutants 0 and 14).                  |          | one history serves all five. Bank B and    |                      |
|      |                                                |          | lines b1 and b4 hold zeros in the marker   |                      |
|      |                                                |          | columns (specification, 5.6 and 6.3).      |                      |
+------+------------------------------------------------+----------+--------------------------------------------+----------------------+
| R26  | One frame_phase register feeds all four        | medium   | The top gives each partition a frame_phase | sdc check of an      |
|      | partitions across 330 um of the stack, and the |          | register of its own beside its pins. The   | early run on the     |
|      | placed partition view asks 392 ps of setup at  |          | partition budget becomes 160 ps on         | lane-2 database      |
|      | that pin, so the top closes with 68 ps before  |          | frame_phase and 380 ps on config_*         |                      |
|      | any clock tree (top-2). The 350 ps budget of   |          | (constraints, section 4), in               |                      |
|      | frame_phase and config_* assumed 300 um, yet   |          | rdi_lane_func.sdc and                      |                      |
|      | the config and deskew registers lie up to 340  |          | signoff/rdi_lane.toml alike. The period    |                      |
|      | um from the pins of u_lane0.                   |          | and the uncertainties are unchanged.       |                      |
+------+------------------------------------------------+----------+--------------------------------------------+----------------------+
| R27  | One rdi_frame_counter drives frame_phase into  | medium   | Each partition takes frame_phase from a    | every bench run,     |
|      | all four partitions and the phase and word     |          | 2-bit register of its own in rdi_top,      | register list of the |
|      | count into all twelve bank controllers, along  |          | placed facing its pins. Each lane's bank   | top's synthesis      |
|      | the full 569 um height of the die. Its         |          | controllers count in a rdi_frame_counter   |                      |
|      | register cannot face every load, and the path  |          | of their own inside rdi_lines. All copies  |                      |
|      | into u_lane0 closes with 68 ps before any      |          | are reset by the core reset and count      |                      |
|      | clock tree (top-2).                            |          | alike, so no cycle is added. The registers |                      |
|      |                                                |          | carry the keep attribute, because flat     |                      |
|      |                                                |          | synthesis folds equal registers into one   |                      |
|      |                                                |          | (opt_merge), and the flow's synthesis of   |                      |
|      |                                                |          | the top keeps all eight copies             |                      |
|      |                                                |          | (specification, 6.2).                      |                      |
+------+------------------------------------------------+----------+--------------------------------------------+----------------------+
| R28  | Flat synthesis folded the slot registers (ce,  | medium   | Each bank controller keeps its own slot    | every bench run,     |
|      | we, hold_enable, slice_select) of all twelve   |          | and address registers through the keep     | register list of the |
|      | bank controllers into seven registers under    |          | attribute, with the reason beside it in    | top's synthesis      |
|      | u_lines3, and shared address bits between      |          | rdi_bank_ctrl. The flow's synthesis of the |                      |
|      | banks A and B of each lane (top-2 register     |          | top holds ce, we, hold_enable,             |                      |
|      | list). One register then drives bank controls  |          | slice_select and addr in all twelve        |                      |
|      | along the whole column, against the plan's     |          | controllers. With R27 the register count   |                      |
|      | rule that each bank's controller sits within   |          | of the top rises from 6,374 (top-2) to     |                      |
|      | 20 um of its pins.                             |          | 6,539.                                     |                      |
+------+------------------------------------------------+----------+--------------------------------------------+----------------------+
| R29  | Partition views written from the routed        | serious  | Fixed (lane-5). The west inputs are        | top sign-off, hold   |
|      | partition carry its lane tree, 103 to 121 ps   |          | timed against the clk_lane pin, and the    | in func at FF;       |
|      | at the fast corner. The top has no register on |          | tree stage's hold repair may use the HB    | partition sign-off   |
|      | a lane clock, so its port budget for the lane  |          | delay cells (3,288 added). Routed, four    | (lane-5); r29 study  |
|      | inputs counts from the clock at its port, and  |          | pins then missed setup by 19.7 ps, so the  | (placement           |
|      | 3,200 inputs reach the partition pins about    |          | functional ECO repairs setup before hold   | estimates)           |
|      | 100 ps before the capture registers' clock     |          | (four cells swapped to a faster Vt). The   |                      |
|      | (top clock-tree trial on lane-3 views).        |          | top's flow now repairs hold at these pins. |                      |
+------+------------------------------------------------+----------+--------------------------------------------+----------------------+
| R30  | The top's own cells crowd into a strip about   | minor    | No change. Global routing of that          | top global route     |
|      | 15 um wide along the bank column's pin edge    |          | placement used 9.1% of the resources, at   |                      |
|      | (runs/rdi_top_place.png), facing 9,200 bank    |          | most 12.5% on any layer, with no overflow  |                      |
|      | pins, while most of the logic region is empty. |          | (top-3 probe), so no region was given to   |                      |
|      |                                                |          | the bank-group registers.                  |                      |
+------+------------------------------------------------+----------+--------------------------------------------+----------------------+

3. Hand-off review of release 1.0
==================================

Release 1.0 (commit 127fc4e) was read as a chip team reads a block before
it accepts it, and ``make signoff`` was run once more from a clean checkout.
Both levels signed off again with every figure unchanged. Rows H1 to H12
are the hand-off findings. A change of RTL was made only where a row calls
for one (H8), and the bench, the mutants and coverage were run again on the
changed RTL.

The following table gives each finding with its fix and the run or test
that shows it.

+------+------------------------------------------------+----------+--------------------------------------------+----------------------+
| No.  | Finding                                        | Severity | Fix, or reason for none                    | Test or run          |
+======+================================================+==========+============================================+======================+
| H1   | The timing views were written with no input    | serious  | The views are written by                   | view-flat-hold on    |
|      | transition, so their scalar arcs read hold at  |          | flow/common/view_arcs.tcl: each input      | top-10, top-12 to    |
|      | the partition pins about 15 ps kinder than     |          | driven so that its loads see the           | top-15 and top-19;   |
|      | flat timing (top-8). The top's ECO rounds made |          | transition the routed top presents there   | runs/top_11.rst to   |
|      | up for it with 23 ps of hold uncertainty on    |          | (flat, per pin, make view-slews), setup    | runs/top_16.rst,     |
|      | the partition clock pins and a 10 ps margin    |          | and hold margins with the level's own      | runs/top_19.rst,     |
|      | held only in make variables.                   |          | derates, clock-to-output arcs late and     | runs/lane_11.rst     |
|      |                                                |          | early, and a transition budget on the      |                      |
|      |                                                |          | partition's data inputs. The extra pin     |                      |
|      |                                                |          | uncertainty is gone; the 10 ps ECO hold    |                      |
|      |                                                |          | margin stays, with its reason in the       |                      |
|      |                                                |          | constraints document. The partition's      |                      |
|      |                                                |          | output buffers sit beside their pins       |                      |
|      |                                                |          | (lane-11) and each partition control input |                      |
|      |                                                |          | but test_mode has a fixed driver of its    |                      |
|      |                                                |          | own at the top (flow/top/pin_drivers.tcl), |                      |
|      |                                                |          | with the views at that driver's            |                      |
|      |                                                |          | transitions. A bank clock pin that loads a |                      |
|      |                                                |          | register leaf gets a clock buffer of its   |                      |
|      |                                                |          | own in the first ECO round (3bc4907).      |                      |
|      |                                                |          | top-19, built on lane-13's views, signs    |                      |
|      |                                                |          | off, and its views agree with flat hold    |                      |
|      |                                                |          | within 1.3 ps in both modes at both        |                      |
|      |                                                |          | corners.                                   |                      |
+------+------------------------------------------------+----------+--------------------------------------------+----------------------+
| H2   | Every hand-off SDC sourced the sign-off        | serious  | scripts/handoff_sdc.tcl writes one SDC a   | make handoff and     |
|      | command's helper for at_mean_arrival, so it    |          | level, mode and corner with each port      | handoff-fails        |
|      | could not be read off this machine.            |          | reference written out as the routed block  |                      |
|      |                                                |          | resolves it. make handoff reads each in a  |                      |
|      |                                                |          | clean OpenSTA session with the handed      |                      |
|      |                                                |          | netlist and SPEF and compares every        |                      |
|      |                                                |          | port-path endpoint with sign-off (1 ps).   |                      |
+------+------------------------------------------------+----------+--------------------------------------------+----------------------+
| H3   | The Gray-bus report judged delay as data       | medium   | Delay is judged from the source register's | gray-bus and         |
|      | arrival less the capture clock's arrival       |          | clock pin to the first-stage D, against    | gray-bus-fails (two  |
|      | across asynchronous clocks (-18.9 to -68.3     |          | 250 ps on the write pointers and 700 ps    | cases, skew and      |
|      | ps), and its failing case could fail on skew   |          | otherwise, and skew is the spread of those | delay)               |
|      | only.                                          |          | delays. A second case breaks delay alone.  |                      |
+------+------------------------------------------------+----------+--------------------------------------------+----------------------+
| H4   | Core skew had three figures (80.7, 121.0 and   | medium   | The plan states the measure, the global    | clock report,        |
|      | 101.7 ps) and no definition.                   |          | skew over every flop and bank clock pin of | runs/core_skew.rst   |
|      |                                                |          | both levels at nominal delays, and the     |                      |
|      |                                                |          | clock report judges it at both corners and |                      |
|      |                                                |          | prints the figure with on-chip variation   |                      |
|      |                                                |          | and common-path credit beside it.          |                      |
+------+------------------------------------------------+----------+--------------------------------------------+----------------------+
| H5   | Scan kept 28 synchroniser flops of each        | serious  | Only the reset synchronisers stay off the  | scan flush of both   |
|      | partition and 16 of the top off the chains,    |          | chains. Each rdi_sync second stage follows | levels and its       |
|      | where the plan leaves out only the reset       |          | its first stage on the chain, so no chain  | failing case; chain  |
|      | synchronisers, and the flush counted scan      |          | ends on a first stage. The flush fails on  | table in the         |
|      | flops only, so a flop off every chain passed.  |          | any flop that is on no chain and not a     | hand-off set         |
|      |                                                |          | listed exception.                          |                      |
+------+------------------------------------------------+----------+--------------------------------------------+----------------------+
| H6   | No spare cells, so a late fix would need new   | medium   | Clusters of twelve cells (NAND2, NOR2,     | spare-cell tables of |
|      | base layers.                                   |          | INV, BUF, AOI21, OAI21, XOR2, AO22 for a   | both levels          |
|      |                                                |          | mux, a flop with set and reset, and their  |                      |
|      |                                                |          | tie cells), 22 in each level, about 1% of  |                      |
|      |                                                |          | the cells, placed after global placement   |                      |
|      |                                                |          | and fixed from legalization on.            |                      |
+------+------------------------------------------------+----------+--------------------------------------------+----------------------+
| H7   | The top's static drop was 1.98% of its 2%,     | medium   | Every fourth M7 pair is fed and the        | top sign-off, ir     |
|      | while the grid study had read 1.13% with the   |          | offset puts a fed pair on the partitions'  |                      |
|      | M7 pair centred on the partitions at the same  |          | pin strap centre (offset 1.58 um, feed     |                      |
|      | feed pitch.                                    |          | points 5.82 um west).                      |                      |
+------+------------------------------------------------+----------+--------------------------------------------+----------------------+
| H8   | pack_valid of each partition was read by       | minor    | The partition no longer has pack_valid;    | bench, mutants,      |
|      | nothing at the top. flow/lane/capture_clock.   |          | its content is in pack_flags and the       | coverage; lane       |
|      | tcl was never sourced. The partition's stages  |          | status outputs. The unused script is       | placement reports    |
|      | before its tree inherited CLOCK_TREE_BUILT     |          | removed. The partition's tree-built        |                      |
|      | from make's target variables.                  |          | settings are private to their stages, as   |                      |
|      |                                                |          | the top's are.                             |                      |
+------+------------------------------------------------+----------+--------------------------------------------+----------------------+
| H9   | The top's floorplan check ran neither in CI    | medium   | Both levels' checks run in make signoff.   | make signoff, CI,    |
|      | nor in make signoff, flat timing never looked  |          | Flat timing fails on an unconstrained      | flat-timing failing  |
|      | for unconstrained endpoints, and a bare wait   |          | endpoint, with a failing case. Each        | cases                |
|      | in scripts/signoff_all.sh reaped the scan      |          | sign-off step waits on its own jobs.       |                      |
|      | flush's job.                                   |          |                                            |                      |
+------+------------------------------------------------+----------+--------------------------------------------+----------------------+
| H10  | The flow read scan_out[13] at +5.8 ps and      | minor    | No change. The +5.8 ps is the closing ECO  | runs/scan_out_rc.rst |
|      | sign-off at +39.1 ps.                          |          | round's own figure, timed on the shift     |                      |
|      |                                                |          | round's extraction before it rerouted a    |                      |
|      |                                                |          | net that then lost 10 fF of coupling. The  |                      |
|      |                                                |          | flow's final extraction equals sign-off's. |                      |
+------+------------------------------------------------+----------+--------------------------------------------+----------------------+
| H11  | Review row R15 had no directed case, and the   | minor    | The specification (5.2) gives the rule: a  | directed cases of    |
|      | specification gave no rule for LOCK_GOOD or    |          | new value applies at the next expected     | the partition bench  |
|      | LOCK_BAD lowered below a count in progress.    |          | marker cycle and the count is kept.        |                      |
+------+------------------------------------------------+----------+--------------------------------------------+----------------------+
| H12  | Documents disagreed with the scripts and with  | minor    | Corrected: the lane clock has no strip     | documents            |
|      | each other (strip buffer on the lane clock,    |          | buffer, the integration notes name the     |                      |
|      | open items, run names, mixed arrivals, the     |          | runs of their figures, and the mutant and  |                      |
|      | latency figure's source, mutant and coverage   |          | coverage rows cite runs on the released    |                      |
|      | rows of old commits, the banks' abstract).     |          | RTL.                                       |                      |
+------+------------------------------------------------+----------+--------------------------------------------+----------------------+

With the partition's tree-built settings private (H8), the placement of
lane-7 began at +40.5 ps of setup slack where lane-5's had begun at
-2,304 ps against a tree that did not exist yet, and the partition came out
with 4.8% less cell area (``runs/lane_7.rst``). The partition's shift round
of lane-7 also left 83 routing violations that its later iterations never
cleared, so both levels now end their ECO rounds with a repair stage that
routes the nets of any violation again (``flow/common/drc_repair.tcl``).

Row H1 is met by top-19. ``write_timing_model`` sets the constraints'
derates aside and writes only the latest arrival at each output, which were
the causes of the views' kinder hold besides the transitions. Views that put
both back (e09773e, eaf361e) agreed with flat timing on top-10 within 0.5 ps
in ``func`` at SS and within 3.7 ps at FF, but not at the partitions' scan
pins, whose transitions spread by up to 238 ps over the four partitions.
top-11, built on those views, stopped in its first ECO round through
coupling between two of the register trunk's nets, which the tree stage now
keeps apart with the tree's double-spacing rule. top-12, built with it and
with the partition's transition budget, signed off; the budget brought the
partitions' scan and configuration pins to at most 42.2 ps at SS with a
spread of at most 20.1 ps, and views written at top-12's own transitions
agree with flat hold within 1.8 ps in both modes at both corners. top-12
itself was built on views at top-10's transitions, which hid a -3.8 ps hold
miss at ``u_lane0/scan_in[0]`` (func FF), so the row waited for a top built
on the views of the committed transitions (``runs/top_12.rst``). That top,
top-13, signs off and repairs the miss, but reads two pins beyond the 3 ps:
``u_lane0/pack_word[105]`` by 3.5 ps at func FF, where 581 ohm of partition
wire lies between the port buffer and the pin, and ``u_lane0/scan_en`` by
3.2 ps at shift SS, where the four partitions' transitions spread by 15 ps
around the mean that the one view is written at (``runs/top_13.rst``). The
flow now fixes the partition's output buffers beside their pins (lane-11)
and drives each partition control input from a fixed driver of its own
(``flow/top/pin_drivers.tcl``), with the views at the transitions that
driver gives. On top-14, the first top on both, the views agree with flat
hold within 1.6 ps in both modes at both corners, but its sign-off failed
the slew check at the four ``test_mode`` pins, where one BUFx4 gave 75 ps
against the 40 ps budget (``runs/top_14.rst``); ``test_mode`` is constant
in both modes and now keeps the top's own drivers. On top-15, the top of
that flow, the views agree within 1.3 ps and sign-off failed only the
clock slew at TT at one register, 60.3 ps against 60, which lies along a
register leaf's wire to a bank's 25 fF clock pin (``runs/top_15.rst``); the
first ECO round now gives such a bank pin a clock buffer of its own
(3bc4907, ``runs/top_16.rst``). top-19, the top of that flow on the
repaired RTL and lane-13's views, signs off, and its views agree with flat
hold within 1.3 ps in both modes at both corners (``runs/top_19.rst``). Row H7
is met: the top's static drop fell
from 1.98% to 1.17%.


4. Review of deskew control
===========================

Deskew control was worked through again after release 1.0 with legal inputs
that the documents allow but the benches did not drive: a lane that locks
last, lanes near the skew limit with wander, and a lane reset after wander.
Rows D1 to D3 are its findings. Each changed the RTL of deskew control, and
the bench, the mutants, coverage, the four-state run and the latency check
were run again on the changed RTL.

The following table gives each finding with its fix and the test that
covers it.

+------+------------------------------------------------+----------+--------------------------------------------+----------------------+
| No.  | Failing case                                   | Severity | Fix, or reason for none                    | Test or run          |
+======+================================================+==========+============================================+======================+
| D1   | A bring-up in which lane 1 locks last and its  | serious  | A decision drops the markers whose check   | offsets, its last    |
|      | next marker reaches deskew control 4 to 6      |          | would straddle it, on every lane it sets,  | part                 |
|      | cycles after the last marker of the set. The   |          | and the reference is reset (specification  |                      |
|      | three-stage marker check judged that marker    |          | 6.7, markers across a decision).           |                      |
|      | against the reference from before the first    |          |                                            |                      |
|      | alignment, so lane 1 lost its alignment at     |          |                                            |                      |
|      | once and its data stayed invalid for a marker  |          |                                            |                      |
|      | period. After a core reset the reference had   |          |                                            |                      |
|      | no value at all.                               |          |                                            |                      |
+------+------------------------------------------------+----------+--------------------------------------------+----------------------+
| D2   | Lanes 31.7 cycles apart at the ports align     | serious  | The spread at deskew control exceeds the   | resets, its last     |
|      | with d of 36 and 4. Lane 3 then wanders 700 ps |          | spread at the ports by up to 2 cycles (the | part                 |
|      | earlier and lane 0 900 ps earlier, each within |          | buffer's start latency and wander since a  |                      |
|      | one cycle of its buffer's start, and lane 0 is |          | restart), and a restart moves a lane by up |                      |
|      | reset. It relocks needing 37, the deskew error |          | to 2. A first alignment takes leads up to  |                      |
|      | drops every lane, and every first alignment    |          | 34 and a relock d up to 38 (specification  |                      |
|      | after it sees 33 cycles of spread and fails    |          | 6.7).                                      |                      |
|      | until a core reset.                            |          |                                            |                      |
+------+------------------------------------------------+----------+--------------------------------------------+----------------------+
| D3   | The latest lane's reserve of 4 was counted as  | serious  | The reserve is 2 and is counted in the     | latency check of     |
|      | coarse deskew. A lane with no lead took 16     |          | fixed part, which is 14 at a first         | every run            |
|      | cycles from the buffer read to the east port   |          | alignment and after every relock           |                      |
|      | against 14, and a relock of branch 0 up to     |          | (specification 6.6). The coarse deskew     |                      |
|      | 112.                                           |          | that lanes 32 x 941 ps apart at the ports  |                      |
|      |                                                |          | need at deskew control is up to 34, and up |                      |
|      |                                                |          | to 36 after a relock, so branch 0 can take |                      |
|      |                                                |          | up to 114 cycles.                          |                      |
+------+------------------------------------------------+----------+--------------------------------------------+----------------------+
