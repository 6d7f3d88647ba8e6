.. ==========================================================================
.. lane_13.rst : the partition rebuilt on 2.0 GHz cores under the top of
..               the deskew repair
.. ==========================================================================

=====================================================
lane-13: rdi_lane rebuilt under the top of the repair
=====================================================

lane-13 is the partition of main's flow rebuilt from synthesis with ``make
lane-gds lane-views`` (7 threads) in the checkout of bd9de48, after the
build folders of lane-12 and top-18 were lost with the machine. Its netlist
(``1_synth.v``) is the one of lane-12, and the top of the repaired RTL
(top-19) is built on lane-13's layout and views. The machine's cores run at
2.0 GHz; routing and the two ECO rounds took about twice lane-12's time.
The first hour of the build shared the machine with a continuous-integration
run at the lowest priority.

1. Build
========

==================  ==========  ==========
Stage               lane-13     lane-12
==================  ==========  ==========
Synthesis           62 s        34 s
Floorplan to scan   74 s        47 s
Global placement    169 s       114 s
Placement           88 s        62 s
Clock tree          127 s       79 s
Global route        419 s       211 s
Detailed route      3,076 s     1,620 s
ECO round, func     1,817 s     809 s
ECO round, shift    1,552 s     650 s
Routing repair      42 s        16 s
Finish              66 s        38 s
==================  ==========  ==========

2. Sign-off
===========

``signoff run signoff/rdi_lane.toml -j 2 --record``, beside the top's
build, in the project checkout (lock compared), on the RTL of 4533bd5 and
the testbench of 63f8391, ran from 03:29 to 05:40 UTC on 29 December (the
mutant check ended last) and gave::

    SIGNOFF PASS rdi_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The 18 figures that it wrote to ``runs/signoff.csv`` equal lane-12's
there, digit for digit: setup +13.2 ps (``lane_mdiff[554]`` to its capture
register, func SS), hold +8.2 ps (func FF) and +7.3 ps (shift FF), cell area
4,066.4 um2, 122,650 um of wire, 19,218 synthesized cells, 21.48 mW on the
workload run. Sign-off counted 17,881 cells (buffers and ties aside) and a
static drop of 0.44% on VDD and on VSS.

Coverage reached 100% of lines (344) and of branches (109); the top's bench
alone reached 100% and 99.1%. The mutant check caught 28 of 30 in the
general draw (one more proved equivalent) and 17 of 20 in control logic,
27 and 15 by the top's bench alone. The survivors are 11 (``delay_good``'s
write address bit), 96, 104 and 109, which ``tb/runs.rst`` section 6.5
discusses, and 16: ``reset`` stuck at 0 in ``reset || !config_valid`` of
``rdi_marker_lock.sv`` line 148, on ``entry_marker``. lane-12's run of the
same RTL and bench caught 29 of 30 in the general draw; the run of lane-13
kept 16 as a survivor, and why the two runs differ was not found. By
reading ``rdi_lane.sv``, ``rdi_lane_config.sv`` and
``rdi_elastic_buffer.sv``, not by a test: ``lane_config_valid`` is cleared
at the first lane edge at which the synchronised lane reset is high, so the
mutant leaves ``entry_marker`` uncleared only until the second such edge.
``entry_marker`` goes only into the elastic buffer's write entry, whose
writes ``write_reset`` (the lane reset or the core reset in the lane
domain) blocks for that whole cycle, and the synchronised reset lasts at
least two lane edges. No port can then see the mutant, and no test for it
was written.

3. Own checks
=============

On lane-13's final netlist, ``make scan-flush-lane
SCAN_LANE_NETLIST=build/rdi_lane/final/rdi_lane.v`` passed: the four
chains flush at their listed lengths of 1536, 1535, 1800 and 1799 flops (the
second and fourth inverted), with no fault in the flops off the chains
(407.5 s). ``make lane-floorplan-check`` passed on the placed database
(utilization 55.1%, aspect 1.391, 1272 pins on their sides at or below M6,
routing up to M6, the same four chains). ``runs/rdi_lane_routed.png`` is
lane-13's routed layout from ``make lane-routed-image``.

4. Release bars
===============

``signoff run signoff/rdi_lane.toml -j 14 --release --out
build/signoff_release/rdi_lane`` (34 min, 29 December, on the checkout of
7260515 with the same build folder) gave::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rdi_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

At a release the partition's own testbench (``[[extra_bench]]``) does not
count, so its mutant check ran the top's bench alone and caught 27 of 30
(one more proved equivalent) and 15 of 20 in control logic, the figures of
section 2's top bench alone. Besides section 2's survivors, three that only
the partition's testbench catches survive there: 9 (``clk_scan`` stuck at 0
in the core clock multiplexer; the top bench runs no scan shift), 95 (bit 4
of ``period_left_next`` inverted in ``rdi_marker_lock.sv`` line 100) and
106 (``u_lane_reset_in_core.hold`` never reset). No test of the top bench
was written for them. This run judges the same build folder; it is not a
release, which ``make signoff`` makes from a clean checkout.
