.. ==========================================================================
.. top_19.rst : the top of the deskew repair, signed off
.. ==========================================================================

=====================================================
top-19: rdi_top of the deskew repair, signed off
=====================================================

top-19 is the top of the repaired deskew control (RTL of 4533bd5, bench of
63f8391), built by ``make top-gds`` from synthesis to GDS with the flow of
856a0f5 at 13 threads, on the views of lane-13 (``runs/lane_13.rst``). No
metal-only change and no patch was applied: every stage is a stage of the
committed flow. Top figures rest on the kit's typical-only bank model and
are estimates.

1. Build
========

The stages ran on 2.0 GHz cores, one after another, with the partition's
sign-off run (``-j 2``) beside them until 05:40 UTC.

=======================  ==========  =============================================
Stage                    Time (s)    Result
=======================  ==========  =============================================
Synthesis                54.6        17,262 cells (sign-off's count)
Floorplan, scan, grid    306.0
Global placement         315.5
Placement                184.5
Clock trees              368.1
Global route             322.8       0 overflow, 9.77% usage; setup +12.1 ps,
                                     hold +10.0 ps (flow's estimate)
Detailed route           3,984.4
First ECO round          7,503.1     ``u_lines0.u_bank1``'s clock pin on a BUFx8 of
                                     its own (FLW-0136: 69.9 ps at TT on
                                     ``u_lines0.u_ctrl1.ce_reg/CLK``), 6 slew
                                     buffers, 5 hold buffers; DRT-1231 at
                                     ``u_lines3.u_line1.hold[183]_reg/SI``, the
                                     net rerouted and 355 violations left
Shift round              3,425.1     95 + 6 hold buffers (20 ps more margin at
                                     the 20 ``scan_in`` ports); 0 violations
Closing round            4,008.4     4 slew buffers, 37 hold buffers, 129 nets
                                     rewired; 0 violations after 4 iterations
Routing repair           68.7        0 nets named in the closing round's report
Finish                   137.0       flow's final report: setup +32.2 ps, hold
                                     +9.5 ps
Total                    20,778.7    (5 h 46 min)
=======================  ==========  =============================================

2. Sign-off
===========

``signoff run signoff/rdi_top.toml -j 14 --record`` (60 min) on the
checkout of 5860cfe, with lane-13's sign-off run in ``build/signoff``,
gave::

    PASS  drc          3 of 3 items passed, 3398 s
    PASS  exceptions   3 of 3 items passed, 3595 s
    PASS  clocks       13 of 13 items passed, 3595 s
    PASS  sdc          28 of 28 items passed, 3611 s
    PASS  constrained  19 of 19 items passed, 3612 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS rdi_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It renewed the top's 18 rows of ``runs/signoff.csv``. The following table
gives its figures beside those of top-9 (release 1.0).

=============================  =================================  =============================
Figure                         top-19                             top-9
=============================  =================================  =============================
Placed cells                   28,080                             26,981
Cell area                      4,566.8 um2                        4,447.9 um2
Wire length                    541,351 um                         545,370 um
Power (TT, bench activity)     209.3 mW                           213.2 mW
Static IR drop                 1.17% VDD (8.19 mV), 1.14% VSS     1.98% VDD
Setup, func, SS                +32.2 ps at ``scan_out[13]``       +39.1 ps
Hold, func, FF                 +9.5 ps into ``u_lines0.u_bank1``  +9.7 ps
Setup, shift, SS               +393.7 ps, recovery +345.0 ps      +581.7 ps, recovery +432.8 ps
Hold, shift, FF                +9.0 ps at ``reg_rdata[11]``       +8.0 ps
Clock slew, TT                 49.7 ps                            56.6 ps
Port registers off their mean  31.4 ps (``clk_core``, SS)         --
DRC, routing, LVS              0, 0, pass                         0, 0, pass
=============================  =================================  =============================

The setup path at ``scan_out[13]`` is an output path from ``u_lane3``'s
scan output; the worst setup into a partition input reads +48.4 ps. The
worst hold in ``func`` at FF runs from ``u_lane0/pack_word[216]`` to
``u_lines0.u_bank1``'s ``wd_in[8]``, and the worst clock slew at TT is at
``u_lines0.u_line2.slice[1]_reg/CLK``. The DRC deck ran on 228 of the die's
1,140 windows, as sign-off draws them.

The mutants check caught 27 of 30 and 18 of 20 control mutants, and
coverage read 100% of lines and 99.3% of branches, as in the RTL runs
(``tb/runs.rst``, section 8); the survivors are 15, 16, 22, 91 and 97. The gate-level check
ran the twelve bench runs from four initial states each on the synthesised
and on the routed netlist, 96 logs, each ending ``BENCH PASS``; among them
the first-alignment case ``latelock`` (run ``offsets``) and the wander and
lane-reset case ``wander`` (run ``resets``) of the deskew repair, four times
on each netlist. On the routed netlist the ``wander`` case reads, as on the
RTL::

    first alignment: deskew 34 24 14 2
    after the wander: deskew 34 24 14 2
    lane 0 relocked at deskew 35

3. Project checks
=================

``make -k -j 3 CHECK_THREADS=2 CHECK_SOURCE=signoff project-checks`` on
this sign-off run's netlists and extractions, lane-13's linked in:

======================  ==================================================
Check                   Result
======================  ==================================================
Flat timing, func       PASS: setup +25.7 ps SS, hold +8.3 ps FF, no
                        unconstrained endpoint
Flat timing, shift      PASS: hold +37.4 ps SS, +8.2 ps FF
Clock report            PASS: core insertion 479.8 ps SS, 335.2 ps FF; core
                        skew 80.0 ps SS, 54.2 ps FF (nominal); lane skew
                        16.6 ps SS, 10.2 ps FF; east outputs within
                        30.7 ps SS, 24.2 ps FF of their mean
Gray buses              PASS: 113.8 ps delay, 6.1 ps skew SS; 52.6 ps,
                        2.5 ps FF (the four write-pointer buses)
Cell mix                PASS: SLVT 8.4% (10,247 of 122,568)
Bank read check         PASS: 12 banks, 0 of 2,592 read bits wrong
Floorplan, top          PASS (``make top-floorplan-check`` on the placed
                        database): utilization 47.7%, every chain as listed
Four-state              PASS on the RTL (3,418 samples), and fails on its
                        bad input
======================  ==================================================

The clock report's figures that it does not judge: core skew with the
derates and common-path credit 141.1 ps SS, 95.7 ps FF; the latest late
less the earliest early arrival 100.4 ps SS, 67.1 ps FF (top-9: 137.7 ps
and 90.1 ps with credit).

4. Views against flat hold
==========================

``make -k -j 2 CHECK_THREADS=2 view-flat-hold`` compared hold at every
partition pin through lane-13's views with flat timing, on this sign-off
run:

==========  =========  ======================  ============================
Mode        Corner     Pins compared           Largest difference
==========  =========  ======================  ============================
func        SS         108                     1.3 ps, ``u_lane0/pack_word[378]``
func        FF         725                     1.3 ps, ``u_lane2/pack_flags[4]``
shift       SS         126                     0.8 ps, ``u_lane3/pack_word[78]``
shift       FF         328                     1.1 ps, ``u_lane3/pack_word[44]``
==========  =========  ======================  ============================

In each case flat timing is the kinder one, and every difference is within
the 3 ps of review row H1.

5. Scan flush and latency
=========================

``make scan-flush-lane scan-flush-top`` ran on this build's final netlists
(top netlist sha1 f477222a0af2, the netlist of this sign-off) beside an
earlier sign-off run of the same build, which stopped in its DRC check
when its session ended::

    PASS: 20 of 20 chains flush as listed, 0 faults in the flops off the chains

The top's own chains hold 2,139, 2,139, 2,137 and 117 flops, and every flop
off the chains is a listed exception (reset synchronisers and spare flops).

``python3 scripts/latency.py --all DIR/run.*.log`` read the bench logs of
this sign-off run (``bench``), the 48 logs of its gate-level run on the
routed top netlist (``gatesim/final``) and the 48 of lane-13's gate-level
run on the routed partition netlist::

    LATENCY PASS: every fixed part is 14

The tables of the two routed netlists are equal line for line, and their
latency ranges equal those of the RTL run row for row, each count four
times the RTL's. Branch 0 takes 76 to 114 cycles after a relock, so the
coarse deskew reaches 36 on the netlists as on the RTL (the README lists
this against the requirement's 32).

6. Release bars and hand-off
============================

``signoff run signoff/rdi_top.toml -j 8 --release --out
build/signoff_release/rdi_top`` (100 min, beside the continuous-integration
run and ``make handoff``) on the checkout of 45629c5, with
``signoff/pending`` holding only the project's row ``latency``, gave::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rdi_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its record check compared every figure with the rows that section 2 wrote
into ``runs/signoff.csv``. This run judges the same build folder; it is not
a release, which ``make signoff`` makes from a clean checkout.

``make scan-chain-table lane-spare-table top-spare-table`` and then ``make
handoff HANDOFF_RUN_LANE=lane-13 HANDOFF_RUN_TOP=top-19`` on 1005169 wrote
the integration views of lane-13 and top-19 and read each of the 12
generated SDCs back in a clean OpenSTA session::

    PASS handoff_sdc_check rdi_top func slow: 8827 port-path endpoints within 1.0 ps of sign-off
    PASS handoff_sdc_check rdi_top shift fast: 21886 port-path endpoints within 1.0 ps of sign-off
    PASS handoff: 33 files in build/handoff/manifest.txt
