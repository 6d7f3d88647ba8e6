.. ==========================================================================
.. checks_top4.rst : project checks on the routed top-4 and lane-4
.. ==========================================================================

======================================================
checks-top4: project checks on routed, extracted views
======================================================

1. Inputs and method
====================

The project's flat checks (``make project-checks`` and
``make project-checks-fails``) were run for the first time on routed and
extracted netlists. The top is the sign-off export of run top-4 (the layout
of 591ac2f), and the partition is the signed-off lane-4 (9891e85), which is
the partition held in the top's GDS. The flat link of the two is therefore
the real layout. The scripts and both top SDC files are those of 099b5c6,
and neither SDC has changed since 591ac2f.

Every target was run on 4 threads with ``CHECK_SOURCE=signoff`` and each
netlist, SPEF and the ORFS settings named on the command line, so that no
database could be rebuilt. ASAP7 has one RC set, so the SS, TT and FF SPEF
files of each level are the same extraction. The timer reports 959
unannotated drivers, which are exactly the 447 ``clkload`` dummy loads and
the 512 spare bank read bits (216 to 255), none of which drives a net.

2. Verdicts
===========

Every check ran to its verdict on the routed netlists as they are. No
parse error, unmatched name or missing SPEF net was met, so no script
needed a change to run there. The following table gives each check's
verdict and main figures.

The Gray-bus report's Path and Early columns read the source and capture
clock pins at their later edge, which is the falling one and half a period
late (bit 0 of lane 0 read -314.0 ps of path at SS). The report now takes
the active edge, and bit 0 reads 166.3 ps. The delay and skew that decide
the verdict were already on the rising edge and did not move. With the
change, ``gray-bus`` and ``gray-bus-fails`` were run again on the routed
inputs (same figures) and once on the placed stand-ins in ``build/checks/placed``
at the slow corner, where the check passed and its failing case failed.

=====================  =======  ==========================================================
Check                  Verdict  Figures (slow / fast)
=====================  =======  ==========================================================
clock-report           PASS     clk_core insertion 480.4 / 341.7 ps (595), skew 51.1 /
                                36.9 ps (100) over 20,858 sinks; clk_lane insertion
                                227.0 / 143.7 ps (350), skew 21.8 / 17.3 ps (80); east
                                outputs +-25.0 / +-19.7 ps, capture +-8.8 / +-5.9 ps (40)
gray-bus               PASS     4 buses (``u_laneN/u_eb.u_wptr_sync``), worst delay -14.6 /
                                -63.6 ps (250), skew 53.1 / 22.7 ps (150)
flat-timing func slow  PASS     setup +4.2 ps, hold +36.3 ps, 71,244 endpoints
flat-timing func fast  FAIL     setup +166.2 ps, hold -20.5 ps (TNS -7,399.3 ps, 1,126
                                endpoints)
flat-timing shift slow FAIL     setup -2,302.3 ps (8,959 endpoints), hold -93.9 ps (734)
flat-timing shift fast FAIL     setup +421.6 ps, hold -79.6 ps (1,909 endpoints)
cell-mix               PASS     SLVT 11,005 of 127,790 cells, 8.6% (28%)
bank-read-check        PASS     12 banks, 0 of 2,592 read bits wrong
=====================  =======  ==========================================================

Each failing case was run with the same inputs and failed as it must:
``clock_report_fails`` (no clock at ``u_lines1.u_bank2.u_ram/clk``),
``gray_bus_fails`` (lane 2 at 148.6 ps delay and 220.1 ps skew),
``flat_timing_fails`` (setup -967.8 ps, hold -955.7 ps), both
``cell_mix_fails`` cases (80.7% SLVT, and the unparsed ``initial``
statement) and ``bank_read_check_fails`` (1 of 2,592 bits).

3. Clock tree
=============

The clock report's extremes are ``u_deskew.u_search.candidate_reference[5]_reg``
(429.4 ps late at SS) and ``u_lines3.u_bank0.u_ram/clk`` (480.4 ps). The
partition registers on clk_core lie within 13.2 ps of each other (461.5 to
474.7 ps).

Sign-off read 117.1 ps of skew and 425.5 ps of latency on the top's own
registers, against the tree stage's 43.1 ps. The flat link does not show
that skew as a spread of arrivals. The following table gives the top's 6,418
clk_core registers, without the banks and partitions, at each corner
(midway is the mean of early and late arrival).

=========  ===========  ============  =============  ====================
Corner     Late spread  Midway mean   Midway spread  Latest late less
                                                     earliest early
=========  ===========  ============  =============  ====================
SS         42.3 ps      417.3 ps      40.2 ps        101.7 ps
TT         41.6 ps      337.1 ps      not read       88.7 ps
FF         31.0 ps      294.7 ps      29.7 ps        71.5 ps
=========  ===========  ============  =============  ====================

The late spread matches the tree stage's 40.7 ps for the top registers, so
the routed tree is balanced as built. A figure near 117 ps appears only
where the latest late arrival is set against the earliest early one
(``report_clock_latency``, 110.4 ps on rising edges and 120.9 ps on falling
ones at SS, banks and partitions included). That measure holds the 5% early
and late derates on about 420 ps of tree, roughly 42 ps. Between a top
register or bank and a partition register the two trunks share no cell after
the clk_core port, so no reconvergence credit removes it there. Which of these measures sign-off takes was
not read in this run.

Within the 42.3 ps, the early and late sinks sit on known branches. The
following table gives the top registers of the earliest, latest and two
typical trunk taps at SS (the bank taps of a lane are counted together).

=================  ======  =========  =========  =========
Tap                Sinks   Min ps     Mean ps    Max ps
=================  ======  =========  =========  =========
lane2_west         440     429.4      432.8      453.0
lane0 banks        345     437.0      444.3      467.1
lane1 gate         1,064   444.4      448.1      451.5
lane3 gate         1,064   448.6      452.4      457.1
lane3 banks        307     437.2      452.7      480.4
lane3_west         453     445.5      456.6      469.3
=================  ======  =========  =========  =========

The earliest registers are the ``u_deskew.u_search`` flops on the
``clock_register_lane2_west`` tap, whose leaf nets
(``clknet_leaf_{0,7,8,13}_clock_register_lane2_west15172_regs``) reach
429.4 to 431.1 ps. That tap has no pad buffer ahead of it, while
``clock_register_lane3_west`` carries one, and routed it sits 23.8 ps below
the lane 3 west tap's mean. The latest sinks are on leaf net
``clknet_3_7_0_clock_register_lane3_u_bank015177`` (22 sinks, 465.3 to 480.4
ps), where the bank pin of ``u_lines3.u_bank0`` is 15 ps behind the line
slices on the same net.

4. Misses
=========

Func hold at FF fails on writes from the partitions into the top's banks.
The worst path is ``u_lane3/u_packer.pack_word[58]_reg`` to
``u_lines3.u_bank0.u_ram/wd_in[58]``::

    280.4 ^ u_lane3/u_packer.pack_word[58]_reg/CLK (SDFHx1_ASAP7_75t_R)
    378.7   data arrival time
    341.1 ^ u_lines3.u_bank0.u_ram/clk (fakeram7_64x256)
      0.0   clock reconvergence pessimism
     50.0   library hold time
    -20.5   slack (VIOLATED)

The bank clock arrives 60.7 ps after the partition register, with no
reconvergence credit. The next paths are alike (-18.3 ps into
``u_lines3.u_bank0``, -18.2 ps into ``u_lines1.u_bank1``). This miss is not in
sign-off's list, which times the partitions as views.

The lane pins meet hold in the flat link. The worst west input is
``lane2_hard[44]`` to ``u_lane2/u_capture.capture_hard[44]_reg`` at +22.3 ps
at FF and +61.5 ps at SS, against sign-off's -86.0 ps and -108.1 ps (R29) on
the views. The difference between the views and the flat link was not
traced.

Shift setup fails on ``scan_en`` to ``u_regs.u_command_send.command_hold[4]_reg``
(-2,302.3 ps, against -2.25 ns at sign-off), and shift hold on
``u_regs.u_command_send.command_request_reg`` to
``u_regs.u_command_receive.u_request_sync.meta_reg`` (-93.9 ps SS, -79.6 ps
FF), as the known open rows give.

5. Not run
==========

The clock report, the Gray-bus report and flat timing have slow and fast
corners only, so the TT figures above come from a session of the same
script with the TT Liberty list, kept with its logs in
``build/checks_routed/trace``. Figures with the derates removed were not
read.
