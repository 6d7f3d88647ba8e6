.. ==========================================================================
.. top_7.rst : top-6's misses taken by ECO on the routed database
.. ==========================================================================

=========================================================
top-7: three ECO fixes on top-6's routed database
=========================================================

Top-6 missed sign-off at three pins, each with a cause in the flow's ECO
rounds (``top_6.rst``, section 4). Top-7 takes all three by scripted ECO on
the routed database, as stages of ``make top-gds``, and reruns nothing
before them: it starts from top-6's ``5_3_eco.odb`` (c2e0dcf, flow as at
dc0e6b2, lane-5 views). The functional round was not rerun. Its script
changed, but the new parts act only under settings that the functional
round does not set, or on a list of pins that is empty in a first round,
so its database would come out as before.

1. Changes
==========

``flow/common/eco.tcl`` and ``flow/top/top.mk`` changed as follows.

- The shift round moves the ``clk_mgmt`` reset synchroniser
  (``u_reset_sync_mgmt.meta_reg`` and ``hold_reg``, with the inverter
  between them) to the centre of the other sinks of its clock leaf, from
  (110.8, 347.8) to (110.4, 505.4) um. The placer had set it beside the core
  reset synchroniser, 150 um from its leaf (``ECO_NEAR_CLOCK_SINKS``).
- The shift round repairs hold again with 20 ps more margin on the paths
  from ``scan_in[*]``, by lowering their minimum input delay for that repair
  only (``ECO_INPUT_HOLD_MARGIN``). It found 11 endpoints down to -18.6 ps
  and added 31 buffers.
- A closing functional round, ``5_5_eco_close``, follows the shift round, on
  sign-off's own functional constraints, so that setup repair times
  ``scan_en`` by case analysis as sign-off does. It found ``scan_out[13]``
  at -37.2 ps on the shift round's extraction and resized 12 cells on its
  path, to -19.4 ps on that extraction, where it stopped (RSZ-0062).
- A pin that lost its access points in one round is rerouted up front in
  the later rounds (``build/rdi_top/eco_access_pins.txt``). The functional
  round of top-6 had stopped on DRT-1231 at
  ``u_lines3.u_line0.hold[145]_reg/SE`` after about 20 minutes, and so had
  the shift round. Here the file held that pin from the start.

2. ECO rounds
=============

The following table gives both rounds against top-6's shift round.

==============================  ===============  ===============  ===============
Figure                          top-6 shift      top-7 shift      top-7 closing
==============================  ===============  ===============  ===============
Slew repair                     48 buffers       48 buffers       none
Hold buffers                    136              136 + 31         none
Cells resized                   --               --               12
Nets rewired                    336              379              5
DRT-1231 stops                  1                0                0
Router markers at the end       158              0                0
Stage time                      3,345 s          2,282 s          2,176 s
==============================  ===============  ===============  ===============

Neither round stopped on the pin, and both ended with no router markers,
where top-6's rounds held at 158 to 186 markers of the tree's non-default
spacing to their last pass. The output stage took 114 s.

3. Sign-off
===========

``signoff run signoff/rdi_top.toml --record`` on the layout ended::

    FAIL  slack        41 of 43 items passed, 1244 s
            fail pending/output_setup/func/SS: nothing fails under the pending row rdi_top:slack:output_setup/func/SS: remove the row
            fail hold/shift/FF: -0.000334 ns (at least 0), frame_phase[3]_reg/QN to u_lane1/frame_phase[1]; 1 of 25609 endpoints miss, by 0.000334 ns in all
    FAIL  clocks       13 of 14 items passed, 3651 s
            fail pending/*: nothing fails under the pending row rdi_top:clocks: remove the row
    SIGNOFF FAIL rdi_top (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

The three misses of top-6 are met, and one new hold miss of 0.3 ps stands.
The following table sets the figures against top-6's.

=============================  ===================  ===================
Figure                         top-6                top-7
=============================  ===================  ===================
Setup, func, SS                -14.5 ps (one port)  +19.1 ps
Setup, shift, SS               +487.4 ps            +434.8 ps
Hold, func, FF                 +5.7 ps              +4.3 ps
Hold, shift, FF                -4.6 ps (one pin)    -0.3 ps (one pin)
Clock slew at TT, worst pin    109.0 ps             56.6 ps (limit 60)
Static IR drop, worst rail     1.98%                1.98%
Router markers, DRC            0, 0                 0, 0
Placed cells                   --                   26,877
Cell area                      4,437.7 um2          4,440.4 um2
Power                          213.2 mW             213.2 mW
=============================  ===================  ===================

The worst setup is still ``u_lane3/scan_out[1]`` to ``scan_out[13]``, now
+19.1 ps. The worst clock slew is ``u_lines3.u_line0.slice[17]_reg/CLK``.
Every other check passed, among them drc, lvs, routing, ir, electrical,
equiv, rtl, gatesim (24 of 24), bench, coverage, mutants, crossings, grid,
sdc, constrained, levels (lane-5's release run) and goals.

The hold miss is ``frame_phase[3]_reg`` into ``u_lane1/frame_phase[1]`` in
``shift``, at -0.3 ps. The flow's own timing of the final database reads the
same -0.3 ps, so it is no extraction difference: the shift round repaired
that path to its 5 ps margin, and the closing round's routing moved it by
5.3 ps. On the final database 41 endpoints of ``shift`` lie under 10 ps of
hold slack at FF, and 1,130 under 15 ps. The shift round's margin is
therefore raised to 10 ps, and that run is top-8.
