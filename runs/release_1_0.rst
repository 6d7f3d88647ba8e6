.. ==========================================================================
.. release_1_0.rst : release 1.0, make signoff from a clean checkout
.. ==========================================================================

=======================================
Release 1.0: clean rebuild and sign-off
=======================================

Release 1.0 is ``make signoff RUN_NAME=release-1.0`` in a fresh clone of
commit fe28d35 with an empty ``build/`` (a link to an empty folder), on 15
cores with the partition's stages on 4 threads and the top's on 8, as
``scripts/signoff_all.sh`` of that commit orders them: the partition to GDS
and views, the top to GDS with the partition's plain and ``--release``
sign-off runs beside it, the top's two sign-off runs with the scan flush
beside them, then the project's checks, the four-state run, the latency
read-out, the floorplan check and the integration views. It started at
06:32 UTC.

1. State when this record was written
=====================================

This record was written while the run went on, with the top's two sign-off
runs and the scan flush under way (started 11:09 UTC). Steps finished, from
``build/runs/summary.txt`` and the run's console:

==================  =======  ===========
Step                Verdict  Time
==================  =======  ===========
build_rdi_lane      pass     5,695 s
release_rdi_lane    pass     3,100 s
signoff_rdi_lane    pass     3,235 s
build_rdi_top       pass     10,929 s
scan_flush          pass     3,293 s
==================  =======  ===========

Both of the partition's runs ended::

    SIGNOFF PASS rdi_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

the release run with ``"release": true`` and nothing in ``not_run`` in its
``report.json``, and its record check 20 of 20 against ``runs/signoff.csv``.
The scan flush of the rebuilt final netlists shifted every chain as listed::

    compile 3.7 s, simulation 432.9 s, total 437.1 s
    PASS: 4 of 4 chains flush as listed
    compile 15.3 s, simulation 2834.3 s, total 2854.7 s
    PASS: 20 of 20 chains flush as listed

At 12:16 UTC, 67 minutes into the top's ``--release`` run, its console had
printed 19 checks, each PASS and none FAIL (lock, design, size, structure,
equiv, grid, lvs, placement, parasitics, electrical, corners, slack, macros,
power, crossings, bench, coverage, rtl, ir); gatesim, routing, mutants,
drc, clocks, exceptions, sdc, constrained, levels, goals and record had not
reported. A run's verdict comes only at its end, so this is no verdict.

2. Repeatability
================

The rebuilt partition equals lane-5: ``cmp`` finds its final netlist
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
to the same SHA-256. The rebuilt top is thus top-9, whose sign-off
(``top_9.rst``) passed; the release's own sign-off of it had not ended.

3. Not yet run
==============

The end of the top's plain and ``--release`` sign-off runs, the project's checks, the
four-state run, the latency read-out, the floorplan check and ``make
handoff`` had not finished or not started when this was written. Release
1.0 is not signed off until they have, and this record gives no verdict
for them. Its sign-off runs take 3 cores each (``SIGNOFF_JOBS`` of
fe28d35); from ab86325 on, ``make signoff`` gives the top's runs 7 each.
