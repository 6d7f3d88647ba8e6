.. ==========================================================================
.. top_11.rst : the top on the rewritten views, stopped in its first ECO
.. ==========================================================================

==================================================================
top-11: rdi_top on the rewritten views, stopped in its first ECO
==================================================================

This record has two parts. Section 1 measures the views of the new writer
(``flow/common/view_arcs.tcl``, review row H1) against flat timing on the
routed top-10. Sections 2 and 3 record top-11, the top rebuilt from
synthesis on those views with the flow of eaf361e (8 threads, in a work tree
of its own), which stopped in its first ECO round. No sign-off run was made
on top-11, and row H1 stays open.

1. The views against flat timing on top-10
==========================================

``write_timing_model`` sets the constraints' derates aside and writes only
the latest arrival at each output, and the views of release 1.0 and of
top-10 were written at one transition per input bus. The new writer drives
each input so that its loads see the transition that the routed top
presents there (flat, per pin, rise and fall, ``make view-slews``),
recomputes every setup and hold margin with the partition's own derates,
and writes each clock-to-output arc late and early (``doc/constraints.rst``,
section 7). Each of its views checks itself: without derates, all 6,640
margins of the partition's view equal the model's within 0.003 ps, and 268
margins traced port by port equal the clock-wide figures within 0.003 ps.

``make view-flat-hold`` with ``VIEW_FLAT_LANE_VIEWS`` naming the views of
lane-7's layout from this writer as at e09773e (transitions measured on
top-10, without the input budget of section 2, which changes no arc; the
writer of eaf361e gives the same arcs within 0.003 ps) read top-10's
sign-off sessions as follows. The old figures are those of ``runs/top_10.rst``,
sections 3 and 4.

==========  ==========================  ====================================
Mode,       Largest difference,         Largest difference, new views
corner      top-10's views
==========  ==========================  ====================================
func SS     19.9 ps, views kinder       0.5 ps (PASS)
func FF     9.4 ps, views kinder        3.7 ps, flat kinder, at
                                        ``pack_word[105]`` of three
                                        partitions (FAIL, 3 of 1,012 pins
                                        beyond 3 ps)
shift SS    22.5 ps at ``scan_en``      12.4 ps at ``u_lane0/scan_en``,
                                        views kinder (FAIL, 1 of 20 pins)
shift FF    32.4 ps at ``scan_in[2]``   22.5 ps at ``u_lane0/scan_in[2]``,
                                        9.8 ps at ``u_lane0/scan_en``, views
                                        kinder (FAIL, 3 of 309 pins)
==========  ==========================  ====================================

The west inputs, which read up to 17.5 ps kinder in shift at FF, now agree
within 2.0 ps, and the outputs into the banks within 0.5 ps at SS. The
misses left are pins whose transition differs widely between the four
partitions: ``scan_en`` spreads by 129 ps at SS and ``scan_in[2]`` by 238
ps, and ``u_lane0`` sees the fastest of both, so that one view written at
the mean cannot follow it. For those pins the views now carry a transition
budget that the top must meet (40/32/28 ps at SS/TT/FF), so that the four
partitions' transitions close up; that is what top-11 was to show.

2. Synthesis to routing
=======================

The stages to detailed routing passed. Against top-10, the floorplan's
repair inserted 2,499 buffers (2,368), the extra ones on the scan and
configuration nets for the budget, and the tree stage's hold repair found
2,111 endpoints and inserted 3,576 hold buffers (1,822 and 2,703): the
early clock-to-output arcs and derated margins show the partition pins
about 10 to 17 ps worse than top-10's views did, as flat timing had shown.

3. The first ECO round
======================

The functional ECO round found 1,352 endpoints with hold violations on the
flow's extraction of the routed top, inserted 1,930 hold buffers and
stopped at the flow's buffer limit (RSZ-0060, 5% of the cells). top-10's
round had found 6. The worst are the banks' write-data pins, up to
-35.3 ps. The same path, read in the same session setup with the same views
on top-10's routed database, has +2.3 ps:

=============================================  ==========  ==========
Point (flow's extraction, FF, no derates)      top-10      top-11
=============================================  ==========  ==========
``u_lane1/clk_core``                           190.2 ps    185.2 ps
``u_lane1/pack_flags[11]`` (early arc)         342.9 ps    336.6 ps
``u_lines1.u_bank1.u_ram/wd_in[211]``          386.9 ps    382.7 ps
``u_lines1.u_bank1.u_ram/clk``                 326.6 ps    360.0 ps
Slack                                          +2.3 ps     -35.3 ps
=============================================  ==========  ==========

The bank's clock comes 33.4 ps later. The register trunk's buffers stand at
the same sites in both databases, and its nets are routed alike: on M5, 97.7
and 142.3 um for the nets that ``clock_register_trunk_2`` and
``clock_register_trunk_3`` drive, within 0.3 um of top-10's
(``report_wire_length -detailed_route``). Yet in the flow's extraction those
nets carry 17.6 fF and 24.0 fF (11.3 fF and 19.0 fF on top-10), and the
stages behind them take 12.3 ps and 8.6 ps longer. The increase is
therefore coupling to the wires beside the trunk. The likely source, not yet
shown, is the 873 more hold buffers of the tree stage, whose wires fill the
tracks along the trunk. The run was not continued: repair with a larger
buffer limit would put thousands of buffers into the strip at the bank pins,
where 1,230 stalled detailed routing before (top-5).

4. Trial: the trunk nets under the tree's spacing rule
======================================================

The register and partition trunks are built by hand before the tree
(``flow/top/clock_trunk.tcl``), and unlike the tree's own root nets they had
no non-default rule. In a trial on a copy of top-11's tree-stage database,
the 58 nets of the trunks' buffers took the tree's double-spacing rule
``CTS_NDR_0``, and the stages of global and detailed routing ran as in the
flow (12 threads in place of 8, so not the flow's exact result). Read in the
same session setup as in section 3:

=============================================  ==========  ==========
Point (flow's extraction, FF, no derates)      top-11      trial
=============================================  ==========  ==========
``u_lines1.u_bank1.u_ram/clk``                 360.0 ps    321.4 ps
``u_lines1.u_bank1.u_ram/wd_in[211]``, slack   -35.3 ps    +13.8 ps
Endpoints with negative hold slack (func)      1,099       1
=============================================  ==========  ==========

Setup at SS stayed positive in every path group read (``clk_core`` +43.4 ps
at ``u_lines3.u_line4.slice[32]_reg/SE``, the lane clocks +42.7 ps or more).
The one hold miss left, ``u_lane0/scan_in[1]`` at -11.7 ps, is in both
databases and is the shift round's to repair. The tree stage of
``flow/top/cts.tcl`` now gives the trunk nets that rule (58 nets, checked
in a run of the stage on top-11's placed database); no top has been built
through its ECO rounds and sign-off with it yet.

5. Next steps
=============

- Rebuild the top with the trunk rule of section 4 through its ECO rounds
  and sign it off.
- Take the bank-pin hold need at its cause: flat on top-10 at FF, a bank's
  clock pin arrives about 42 ps after the partition register that writes it
  (326.7 ps against 284.8 ps at ``pack_word[402]``), and the banks ask 50
  ps of hold, so every partition output into a bank needs delay. A bank
  clock brought earlier by the register tree would take buffers off those
  paths, at the cost of the write path's setup.
- Then rebuild the top, sign it off, measure its transitions again with
  ``make view-slews``, rewrite the views and show H1 with
  ``make view-flat-hold``.
