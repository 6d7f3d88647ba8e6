.. ==========================================================================
.. lane_4.rst : partition at SIGNOFF PASS
.. ==========================================================================

=======================================
lane-4: rdi_lane signed off at 9891e85
=======================================

The partition was rebuilt from synthesis with ``make lane-gds lane-views`` on
4 threads, from the frozen RTL (6884625) and the flow at 9891e85: the outline
fixed at 71.064 x 98.820 um, the clock trees of lane-3, the two ECO stages on
extracted wiring, and the database written ahead of extraction. ``signoff run
signoff/rdi_lane.toml --record`` then gave::

    PASS  routing      6 of 6 items passed, 182 s
    PASS  drc          3 of 3 items passed, 532 s
    PASS  slack        36 of 36 items passed, 540 s
    PASS  electrical   13 of 13 items passed, 540 s
    PASS  gatesim      24 of 24 items passed, 873 s
    SIGNOFF PASS rdi_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

1. ECO stages
=============

The functional round found the two slew misses that lane-3 had left on one
93-load net and mended them with three buffers, and added one hold buffer.
The shift round, the first to see the synchronisers' inputs on a shared
``clk_scan``, found three hold misses and added four buffers. Each round
rewired only the nets whose pins changed (29 and 12), and detailed routing
ended both rounds with no violation.

2. Figures
==========

The following table compares the first routed partition with this one. Timing
is from sign-off's own extraction, 5% derates, 28 ps setup and 8 ps hold
uncertainty.

==========================  ===============  ===============
Figure                      lane-3           lane-4
==========================  ===============  ===============
Verdict                     FAIL (7 checks)  PASS
Placed cells                22,729           25,213
Utilization                 58.9%            62.3%
Setup WNS, func, SS         +123.0 ps        +65.7 ps
Hold WNS, func, FF          +5.4 ps          +6.6 ps
Hold WNS, shift, FF         -5.9 ps          +1.2 ps
Router and DRC violations   10,562 / 9,915   0 / 0
Slew misses                 31 pins          0
Core arrival, SS / FF       172 / 108 ps     169 / 106 ps
Lane arrival, SS / FF       191 / 120 ps     190 / 119 ps
Skew at port registers      20.5 ps          22.3 ps
Static IR drop              0.55%            0.49%
Power in the workload       21.2 mW          22.2 mW
==========================  ===============  ===============

The clock-tree stage added 2,482 hold buffers, with the configuration inputs
at the head of its hold report, where lane-3's added few. The paths that set
the lower setup slack were not read. Utilization after routing is 62.3%
against the 54% at which the outline was derived.

3. Scan flush
=============

``make scan-flush-lane`` on sign-off's netlist of this layout
(``build/signoff/rdi_lane/layout/final.v``) shifted a pattern through all four
chains with ``test_mode`` and ``scan_en`` high and the functional clocks low::

    chain  level     listed on  moves on  listed  measured  polarity  in place  result
    0      rdi_lane  clk_lane   clk_lane    1535      1535  inverted      1535  pass
    3      rdi_lane  clk_core   clk_core    1794      1794  true          1794  pass
    PASS: 4 of 4 chains flush as listed

4. What stays open
==================

The partition's views place its capture registers 92 to 106 ps behind its
``clk_lane`` pin at the fast corner, and the top's lane inputs miss hold at
the partition pins by about that much (review row R29). The study in
``r29_study.rst`` closes it inside the partition with 3,288 HB delay cells,
which needs another partition run and a top run on its views.
