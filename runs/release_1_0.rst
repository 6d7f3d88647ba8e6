.. ==========================================================================
.. release_1_0.rst : release 1.0, make signoff from a clean checkout
.. ==========================================================================

=======================================
Release 1.0: clean rebuild and sign-off
=======================================

Release 1.0 is commit 127fc4e and the run ``make signoff
RUN_NAME=release-1.0`` in a fresh clone of it with an empty ``build/`` (a
link to an empty folder), on 15 cores with the partition's stages on 4
threads and the top's on 8, in one invocation from 12:27 to 17:58 UTC on 26
December, as ``scripts/signoff_all.sh`` orders it: the partition to GDS and
views, the top to GDS with the partition's plain and ``--release`` sign-off
runs beside it (3 cores each), the top's two sign-off runs (7 cores each)
with the scan flush beside them, then the project's checks, the four-state
run, the latency read-out, the floorplan check and the integration views.
Every step passed, and the console ends with the summary and no error from make. Section 1 gives its
verdicts.

An earlier run of the same target from a clean clone of fe28d35 (which
differs from 127fc4e only in the sign-off runs' core counts and in
documents) passed every step too, but in two parts; section 2 gives it.

1. Release run (127fc4e, one invocation)
========================================

From ``build/runs/summary.txt`` of the release's build:

==================  =======  ===========
Step                Verdict  Time
==================  =======  ===========
build_rdi_lane      pass     6,401 s
signoff_rdi_lane    pass     3,304 s
release_rdi_lane    pass     3,345 s
build_rdi_top       pass     9,891 s
scan_flush          pass     2,892 s
signoff_rdi_top     pass     3,116 s
release_rdi_top     pass     3,140 s
project_checks      pass     190 s
four_state          pass     3 s
latency             pass     0 s
floorplan           pass     1 s
handoff             pass     225 s
==================  =======  ===========

The partition's two runs ended ``SIGNOFF PASS rdi_lane: 27 passed; not
applicable: frozen, macros, antenna, rebuilt, levels, goals, faults`` and
the top's two ``SIGNOFF PASS rdi_top: 30 passed; not applicable: frozen,
antenna, rebuilt, faults``; both ``--release`` runs wrote ``"release":
true`` and an empty ``not_run`` into their ``report.json``. The scan flush
printed ``PASS: 4 of 4 chains flush as listed`` and ``PASS: 20 of 20
chains flush as listed``; the project's checks printed the same ten PASS
lines as in section 2, figure for figure; the four-state run printed
FOUR-STATE PASS, the latency read-out ``LATENCY PASS: every fixed part is
12``, the floorplan check ``check_floorplan rdi_lane: all targets met``,
and ``make handoff`` ``PASS handoff: 22 files`` with a manifest naming
commit 127fc4e and a clean tree.

The builds equal those of section 2: ``cmp`` finds the partition's final
netlist, LEF and three Liberty views, and the top's ``5_3_eco.odb``,
``5_4_eco_shift.odb``, ``5_5_eco_close.odb``, final database and final
netlist byte for byte the same; both GDS files hash the same with the
dates of their BGNLIB and BGNSTR records set to zero (161 records in the
partition's, 205 in the top's).

2. First run (fe28d35, in two parts)
====================================

The same target in a fresh clone of fe28d35 started at 06:32 UTC on 26
December. At 12:17 UTC the end of the working session killed the top's two
sign-off runs, then on 3 cores each and 68 minutes in; steps 1 and 2 and
the scan flush had ended. The same clone and build were taken up at 12:32
UTC with the remaining commands of ``scripts/signoff_all.sh`` as written
there (the top's plain and ``--release`` runs, then step 4), on 5 cores
each for the two runs, and ended at 13:59 UTC. Nothing was rebuilt in
between, and the new runs emptied the killed runs' output folders. From
``build/runs/summary.txt`` of that build:

==================  =======  ===========  =====================================
Step                Verdict  Time         What its log ends with
==================  =======  ===========  =====================================
build_rdi_lane      pass     5,695 s      the fast-corner view session
release_rdi_lane    pass     3,100 s      SIGNOFF PASS rdi_lane: 27 passed
signoff_rdi_lane    pass     3,235 s      SIGNOFF PASS rdi_lane: 27 passed
build_rdi_top       pass     10,929 s     final database and netlist copied
scan_flush          pass     3,293 s      PASS: 20 of 20 chains flush as listed
release_rdi_top     pass     4,764 s      SIGNOFF PASS rdi_top: 30 passed
signoff_rdi_top     pass     4,768 s      SIGNOFF PASS rdi_top: 30 passed
project_checks      pass     230 s        10 checks PASS
four_state          pass     3 s          FOUR-STATE PASS
latency             pass     1 s          LATENCY PASS: every fixed part is 12
floorplan           pass     1 s          check_floorplan rdi_lane: all targets met
handoff             pass     208 s        PASS handoff: 22 files
==================  =======  ===========  =====================================

The two partition runs each ended::

    SIGNOFF PASS rdi_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

and the two top runs each::

    SIGNOFF PASS rdi_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both ``--release`` runs wrote ``"release": true`` and an empty ``not_run``
into their ``report.json``, and their record checks passed 20 of 20 against
``runs/signoff.csv``. The top's 30 are top-9's 29 and the record check,
which its ``--record`` run does not make. The top's figures equal top-9's:
setup ``func`` SS +39.1 ps, hold ``func`` FF +9.7 ps, hold ``shift`` FF
+8.0 ps, clock slew 56.6 ps, IR drop 1.98%, 26,981 placed cells, 4,447.9
um2 of cells, 213.2 mW (every bank figure an estimate on the typical-only
SRAM model).

The scan flush of the rebuilt final netlists::

    compile 3.7 s, simulation 432.9 s, total 437.1 s
    PASS: 4 of 4 chains flush as listed
    compile 15.3 s, simulation 2834.3 s, total 2854.7 s
    PASS: 20 of 20 chains flush as listed

The project's checks on the release's signed-off databases (``make -k -j 4
CHECK_SOURCE=signoff project-checks``), as printed::

    PASS gray_bus func slow: delay/skew u_lane0/u_eb.u_wptr_sync -20.0/50.4 ps, ... u_lane3/u_eb.u_wptr_sync -18.9/50.4 ps
    PASS gray_bus func fast: delay/skew u_lane0/u_eb.u_wptr_sync -67.3/21.7 ps, ... u_lane3/u_eb.u_wptr_sync -66.4/21.7 ps
    PASS clock_report func slow: clk_core 477.9/80.7 ps, clk_lane0 228.4/20.0 ps, ... east outputs +-27.3 ps, ...
    PASS clock_report func fast: clk_core 330.2/51.4 ps, clk_lane0 143.9/17.0 ps, ... east outputs +-21.5 ps, ...
    PASS flat_timing shift slow: setup worst 358.4 ps, total 0.0 ps, 0 violators; hold worst 38.3 ps, total 0.0 ps, 0 violators
    PASS cell_mix: SLVT 11581 of 131001 cells, 8.8% (limit 28%)
    PASS flat_timing shift fast: setup worst 477.1 ps, total 0.0 ps, 0 violators; hold worst 6.9 ps, total 0.0 ps, 0 violators
    PASS bank_read_check: 12 banks, 0 of 2592 read bits wrong
    PASS flat_timing func slow: setup worst 30.8 ps, total 0.0 ps, 0 violators; hold worst 38.3 ps, total 0.0 ps, 0 violators
    PASS flat_timing func fast: setup worst 167.2 ps, total 0.0 ps, 0 violators; hold worst 3.3 ps, total 0.0 ps, 0 violators

The four-state run judged 3,418 samples of 1,078 core and 102 management
edges; the latency read-out took the top's 48 gate-level bench logs of the
release run (``build/signoff/rdi_top/bench``) and found every fixed part
12 cycles; the floorplan check read the partition at 58.1% utilization and
1.391 aspect, 1,273 pins on their sides, four chains of 1,535, 1,534, 1,795
and 1,794 flops. ``make handoff HANDOFF_RUN_LANE=release-1.0
HANDOFF_RUN_TOP=release-1.0`` wrote 22 files; its manifest names commit
fe28d35 with a clean tree.

3. Repeatability
================

The partition rebuilt in section 2 equals lane-5: ``cmp`` finds its final netlist
(``build/rdi_lane/final/rdi_lane.v``) and its LEF and slow and fast Liberty
views byte for byte the same as those of lane-5 in the working build.

The rebuilt top follows top-6 and top-9 step for step: global routing gave
the same wirelength (607,006 um), the functional ECO round met the same
DRT-1231 stop on ``u_lines3.u_line0.hold[145]_reg/SE``, took the same
retry and wrote a ``5_3_eco.odb`` that ``cmp`` finds equal to top-6's, and
the shift round moved the same reset synchroniser and inserted the same 48
slew and 230 + 25 hold buffers as top-9's. ``cmp`` finds the rebuilt
``5_4_eco_shift.odb``, ``5_5_eco_close.odb`` and final netlist
(``build/rdi_top/final/rdi_top.v``) equal to top-9's byte for byte. The
two GDS files differ in their dates: with the date fields of the library
and structure records (BGNLIB, BGNSTR, 205 records) set to zero, both hash
to the same SHA-256.

4. What these runs do not show
==============================

Both runs are of the same kit, tools and machine; the repeatability shown
is on one machine at fixed thread counts. Every top timing and power
figure rests on the kit's typical-only SRAM model and is an estimate.
