.. ==========================================================================
.. top_5.rst : top on the lane-5 views with the fixes against top-4
.. ==========================================================================

=====================================================
top-5: rdi_top with the fixes against top-4, cut off
=====================================================

The top was rebuilt from synthesis on 8 threads with the fixes that top-4's
sign-off called for (banks 0.432 um apart, clock nets repaired in the tree
stage, ``scan_en`` timed for setup against each SE pin's own clock, feed
points at the plan's 21.6 x 20 um pitch with M7 straps at 5.4 um, stages
before the tree timed with ideal clocks). Placement, tree and routing ran on
the views of the lane-5 layout written before its last ECO change; the ECO
rounds read the final lane-5 views. The machine was replaced before the run
ended, and its build folder with it, so the figures below are the ones read
off its logs and reports while it ran; none of its databases remains. Run
top-6 rebuilt the top from a clean checkout with the same flow.

1. Placement, tree and routing
==============================

===============================  ===============
Figure                           top-5
===============================  ===============
Top cells, placed, no taps       22,375 (47.6% of the logic region)
Core insertion, tree stage, SS   at most 587.8 ps (limit 595)
Core skew, tree stage, SS        44.1 ps (limit 100)
East registers off their mean    23.6 ps (limit 40)
Hold buffers, tree stage         3,121
Global-route usage, overflow     9.77%, 0
Setup WNS, SS, routed estimate   -35.2 ps
Hold WNS, FF, routed estimate    +10 ps
Detailed routing                 0 violations, 42 min
===============================  ===============

The setup miss at global route was on the flow's own stand-in for
``scan_en`` into ``u_lane3``, a path that sign-off times in ``shift`` only.

2. ECO rounds
=============

The first functional round ran with a 15 ps hold margin. Its detailed
routing stopped after 35 minutes with DRT-1231 on ``slice\[7\]_reg``, because
the reroute looked the instance up by its plain name (fixed in 03edb2f, which
tries the router's escaped name first). Run again, the round put 1,230 hold
buffers into the strip along the bank column's pin edge, and detailed
routing stalled at 327 violations. The rounds went back to a 5 ps margin
(9a5eb2c): the functional round then added 10 hold buffers, rerouted 55 nets
and ended with 0 router violations. The shift round and the output stage were
lost with the machine.

3. Sign-off of the routed layout before its ECO rounds
======================================================

The output stage and the stream-out were run by hand on ``5_2_route.odb`` to
learn every class of miss early (flow report: setup +29.1 ps, hold -13.5 ps).
``signoff run`` on that layout had passed lock, design, size, structure, lvs,
crossings, equiv, placement, grid, power, bench, parasitics, corners, coverage
and ir (the drop now within 2% with the feed points at the plan's pitch)
when the machine was replaced; drc, clocks, routing, gatesim and mutants had
not reported. It failed:

- electrical: 377 to 383 ps of slew at 85 SE pins on one ``scan_en`` leaf
  net in ``u_deskew``, against sign-off's 320 ps limit in ``func`` and
  ``shift``, which the Liberty limits let pass in the flow. The shift round
  now sets the limit and repairs slew (dc0e6b2).
- hold, func, FF: -13.5 ps at two endpoints, ``scan_in[1]`` into
  ``u_lane0/scan_in[1]``, which the functional ECO round repairs.
- hold, shift, SS: -87 ps at 12 endpoints on the command request
  synchroniser of ``u_regs``, which the shift ECO round repairs.

Setup in ``shift`` passed, which closes top-4's -2.25 ns on ``scan_en``.
