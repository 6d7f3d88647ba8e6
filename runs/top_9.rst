.. ==========================================================================
.. top_9.rst : the top signed off, with flat timing met across both levels
.. ==========================================================================

=================================================
top-9: rdi_top to SIGNOFF PASS, flat timing met
=================================================

Top-9 is top-8 (``top_8.rst``) with the two fixes that its flat hold misses
at the partition pins called for, both in the ECO rounds of
``flow/top/top.mk`` (commit 3571a39):

- the shift round repairs hold with 23 ps of hold uncertainty, in place of
  8 ps, on the twelve clock pins of the four partitions
  (``ECO_PIN_HOLD_UNCERTAINTY``), which on top-8 had read the flat miss at
  ``u_lane1/frame_phase[1]`` within 0.2 ps through the partition's view;
- the closing functional round repairs hold with a 10 ps margin
  (``ECO_HOLD_MARGIN``), for the functional path launched inside a
  partition that flat timing read 6.6 ps worse than the view.

It reran ``make top-gds`` on 8 threads from the shift round on, on top-6's
functional round (c2e0dcf, lane-5 views), with the flow of 3571a39.

1. ECO rounds and outputs
=========================

From ``build/rdi_top/logs/5_4_eco_shift.log`` and ``5_5_eco_close.log``:

==============================  ===================  ===================
Figure                          shift round          closing round
==============================  ===================  ===================
Reset synchroniser moved        2 flops, 1 inverter  --
Slew repair                     48 buffers, 27 nets  none
Hold endpoints found            75, then 13          16
Hold buffers                    230 + 25             16
Cells resized (setup)           --                   9
Nets rewired                    570                  52
DRT-1231 stops                  0 (1 net up front)   0 (1 net up front)
Router markers at the end       0                    0
Stage time                      1,936 s              1,527 s
==============================  ===================  ===================

The shift round's first hold pass started at -85.2 ps (``u_lane1/scan_in[3]``
with the wider uncertainty) and ended at +10.0 ps; the scan-input pass with
20 ps more margin found 13 endpoints at -11.7 ps and ended at +10.0 ps. The
closing round found ``scan_out[13]`` at -8.2 ps on the shift round's
extraction (top-8: -37.2 ps) and its resizing ended at +5.8 ps; its hold
pass, with the 10 ps margin, started at +6.2 ps at
``u_lines1.u_bank1.u_ram/wd_in[174]``, the path that top-8 missed flat. The
output stage took 64 s.

2. Sign-off
===========

``signoff run signoff/rdi_top.toml --record -j 10`` (42 min) ended::

    PASS  slack        42 of 42 items passed, 1233 s
    PASS  ir           2 of 2 items passed, 1593 s
    PASS  routing      5 of 5 items passed, 1879 s
    PASS  drc          3 of 3 items passed, 2515 s
    PASS  clocks       13 of 13 items passed, 2515 s
    PASS  sdc          28 of 28 items passed, 2522 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS rdi_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The levels check read lane-5's release run. An earlier run of the same
databases without ``--record`` (``--out`` of its own) had passed 30 checks,
the record check among them, against top-8's figures.

=============================  ===================  ===================
Figure                         top-8                top-9
=============================  ===================  ===================
Setup, func, SS                +27.3 ps             +39.1 ps
Hold, func, FF                 +5.7 ps              +9.7 ps
Recovery, shift, SS            +365.8 ps            +432.8 ps
Setup, shift, SS               --                   +581.7 ps
Hold, shift, FF                +3.9 ps              +8.0 ps
Clock slew at TT, worst pin    56.6 ps (60)         56.6 ps (60)
Static IR drop, VDD and VSS    1.98%, 1.87%         1.98%, 1.87%
Router markers, DRC            0, 0                 0, 0
Placed cells                   26,939               26,981
Cell area                      4,444.9 um2          4,447.9 um2
Power at TT                    213.2 mW             213.2 mW
=============================  ===================  ===================

The row "Setup, shift, SS" of ``top_8.rst`` and of the README up to top-8
gave the recovery item (``recovery/shift/SS``, ``rst_mgmt_n`` into the
``clk_mgmt`` reset synchroniser), not the setup item: top-7's
``report.json`` reads 434.8 ps for recovery and 582.3 ps for setup. Top-8's
report is no longer on the machine, so its setup figure is not given here.

The worst paths: setup ``u_lane3/scan_out[1]`` to ``scan_out[13]`` in
``func`` at SS; hold in ``func`` at FF ``u_lane0/pack_word[245]`` into
``u_lines0.u_bank1.u_ram/wd_in[37]``; hold in ``shift`` at FF
``u_regs.u_command_send.command_hold[5]_reg`` into
``u_regs.u_command_receive.offset[3]_reg/D``; clock slew at
``u_lines3.u_line0.slice[17]_reg/CLK``. Mutants 27 of 30 (18 of 20
control), gate-level simulation 24 of 24, coverage 5 of 5 items. The bank
timing rests on the kit's typical-only SRAM model, so every top timing
figure is an estimate.

The flow's closing round read ``scan_out[13]`` at +5.8 ps and sign-off at
+39.1 ps, a 33 ps difference on that path (47 ps on top-8).

The latency check on the final gate-level logs of this run
(``python3 scripts/latency.py --all build/signoff/rdi_top/gatesim/final/run.*.log``,
48 logs) gave ``LATENCY PASS: every fixed part is 12``.

3. Project checks
=================

``make -k -j 4 CHECK_SOURCE=signoff project-checks`` on the sign-off
netlists and SPEF of top-9 and lane-5 (3 min) gave::

    PASS clock_report func slow: clk_core 477.9/80.7 ps, clk_lane0 228.4/20.0 ps, ... east outputs +-27.3 ps, capture 0 +-6.8 ps, ...
    PASS clock_report func fast: clk_core 330.2/51.4 ps, clk_lane0 143.9/17.0 ps, ... east outputs +-21.5 ps, capture 0 +-4.7 ps, ...
    PASS gray_bus func slow: delay/skew u_lane0/u_eb.u_wptr_sync -20.0/50.4 ps, ... u_lane3/u_eb.u_wptr_sync -18.9/50.4 ps
    PASS gray_bus func fast: delay/skew u_lane0/u_eb.u_wptr_sync -67.3/21.7 ps, ... u_lane3/u_eb.u_wptr_sync -66.4/21.7 ps
    PASS flat_timing func slow: setup worst 30.8 ps, total 0.0 ps, 0 violators; hold worst 38.3 ps, total 0.0 ps, 0 violators
    PASS flat_timing func fast: setup worst 167.2 ps, total 0.0 ps, 0 violators; hold worst 3.3 ps, total 0.0 ps, 0 violators
    PASS flat_timing shift slow: setup worst 358.4 ps, total 0.0 ps, 0 violators; hold worst 38.3 ps, total 0.0 ps, 0 violators
    PASS flat_timing shift fast: setup worst 477.1 ps, total 0.0 ps, 0 violators; hold worst 6.9 ps, total 0.0 ps, 0 violators
    PASS cell_mix: SLVT 11581 of 131001 cells, 8.8% (limit 28%)
    PASS bank_read_check: 12 banks, 0 of 2592 read bits wrong

Flat hold at FF thus went from -0.9 to +3.3 ps in ``func`` and from -11.3
ps on 14 paths to +6.9 ps in ``shift``. ``make -k -j 4 CHECK_SOURCE=signoff
project-checks-fails`` on the same inputs failed each check on its bad
input as it must (seven cases, each followed by its
``PASS ..._fails...: the check failed as it must``)::

    FAIL cell_mix: SLVT 106849 of 131001 cells, 81.6% (limit 28%)
    FAIL cell_mix: build/checks/cases/rdi_lane_behavioural.v:115924: unparsed statement: ...
    FAIL bank_read_check: 12 banks, 1 of 2592 read bits wrong
    FAIL gray_bus func slow: missed u_lane2/u_eb.u_wptr_sync; ... u_lane2/u_eb.u_wptr_sync 149.1/220.0 ps ...
    FAIL clock_report func slow: clk_core does not reach u_lines1.u_bank2.u_ram/clk
    FAIL flat_timing func slow: setup worst -849.4 ps, ... 45335 violators; hold worst -949.7 ps, ...
    FAIL flat_timing func slow: unparsed line in tests/cases/flat_timing_bad_reference.sdc: ...

The flat hold figures remain tighter than sign-off's through the views (3.3
against 9.7 ps in ``func``, 6.9 against 8.0 ps in ``shift``): the views'
scalar arcs still read paths at the partition pins kinder than the flat
netlists do (``top_8.rst``, section 3), and the extra uncertainty and
margin in the ECO rounds cover that gap here rather than remove it.

4. Scan flush and integration views
===================================

``make scan-flush-top SCAN_TOP_NETLIST=build/rdi_top/final/rdi_top.v
SCAN_LANE_NETLIST=build/rdi_lane/final/rdi_lane.v`` shifted every chain as
listed::

    compile 17.8 s, simulation 2553.2 s, total 2575.4 s
    PASS: 20 of 20 chains flush as listed

``make handoff HANDOFF_RUN_LANE=lane-5 HANDOFF_RUN_TOP=top-9`` (3 min)
wrote the integration views::

    PASS handoff: 22 files in build/handoff/manifest.txt
