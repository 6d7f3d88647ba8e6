.. ==========================================================================
.. lane_5.rst : partition with west inputs held against the pin
.. ==========================================================================

=============================================
lane-5: rdi_lane with the R29 fix, signed off
=============================================

The partition was rebuilt with ``make lane-gds lane-views`` on 4 threads from
the frozen RTL (6884625) and the flow at f524c93. Synthesis was unchanged from
lane-4, and placement repeated lane-4's database to the bit. ``signoff run
signoff/rdi_lane.toml --record`` then gave::

    PASS  slack        36 of 36 items passed, 1642 s
    PASS  ir           2 of 2 items passed, 2937 s
    PASS  drc          3 of 3 items passed, 3217 s
    PASS  gatesim      24 of 24 items passed, 3218 s
    SIGNOFF PASS rdi_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

1. Cause and fix
================

The top has no register on a lane clock, so the lane data reaches each
partition pin with ``clk_lane`` itself, while the capture registers sit
behind the partition's lane tree (review row R29). Lane-4 counted its west
inputs from the capture registers' mean arrival, and the top missed hold at
3,200 partition pins by up to 108 ps. The partition now counts its west
inputs from the ``clk_lane`` pin (``against = "pin"`` in its sign-off
configuration), and the tree stage's hold repair may use the HB delay cells,
which closed the placed trial of ``r29_study.rst``.

The tree stage found 890 hold misses and added 3,288 cells. A sign-off run of
the routed layout before its final ECO change (the same layout to detailed
routing) then missed setup on four west inputs::

    fail setup/func/SS: -0.019709 ns (at least 0), lane_mdiff[528] to u_capture.capture_mdiff[528]_reg/D; 4 of 13348 endpoints miss

Each of the four paths ran through four ``HB4xp67`` cells, placed on
estimates. The functional ECO now repairs setup before hold, and its hold
repair may use the delay cells too. Here it swapped four cells to a faster Vt
and found no hold miss after.

2. Figures
==========

The following table compares the two signed-off partitions. Timing is from
sign-off's own extraction, 5% derates, 28 ps setup and 8 ps hold
uncertainty.

==========================  ===============  ===============
Figure                      lane-4           lane-5
==========================  ===============  ===============
West inputs counted from    capture mean     ``clk_lane`` pin
Placed cells                25,213           26,005
HB delay cells              0                3,285
Utilization                 62.3%            64.6%
Setup WNS, func, SS         +65.7 ps         +7.3 ps (``lane_mdiff[474]``)
Hold WNS, func, FF          +6.6 ps          +6.5 ps
Hold WNS, shift, FF         +1.2 ps          +6.3 ps
Router and DRC violations   0 / 0            0 / 0
Core arrival, SS / FF       169 / 106 ps     170 / 107 ps
Lane arrival, SS / FF       190 / 119 ps     192 / 120 ps
Skew at port registers      22.3 ps          22.0 ps
Clock slew, TT              not recorded     32.2 ps
Static IR drop              0.49%            0.43%
Power in the workload       22.2 mW          22.6 mW
Coverage, lines / branches  100% / 100%      100% / 100%
Mutants, all / control      29 of 30, 18/20  29 of 30, 18/20
==========================  ===============  ===============

The west inputs now set the partition's setup slack, because their hold
delay is taken from the same 941 ps. At the fast corner the partition's view
asks -66.5 ps of hold at ``lane_mdiff[0]`` against ``clk_lane``, so the top
meets hold at these pins with its strip buffer alone.

3. Rebuild from a clean checkout
================================

The machine was replaced after this run, and its build folder with it. ``make
lane-gds lane-views`` on 4 threads rebuilt the partition from a clean
checkout at dc0e6b2 (same RTL, same partition flow) in 97 minutes: the tree
stage again found 890 hold misses and added 3,288 cells, and ``signoff run
signoff/rdi_lane.toml --record`` gave SIGNOFF PASS with every recorded
figure equal to this run's (``signoff.csv`` unchanged: setup +7.325 ps, hold
+6.317 ps, cell area 4,270.2 um2, power 22.564 mW). ``make scan-flush-lane``
on the rebuilt final netlist then flushed all four chains at their listed
lengths (1535, 1534, 1795, 1794), which closes the item below.

4. What was not checked
=======================

The scan flush was not run on this layout. The routed picture
(``rdi_lane_routed.png``) is drawn from this run's GDS.
