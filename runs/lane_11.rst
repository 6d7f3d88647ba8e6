.. ==========================================================================
.. lane_11.rst : the partition with its output buffers beside their pins
.. ==========================================================================

=====================================================================
lane-11: rdi_lane with its output buffers beside their pins
=====================================================================

lane-11 is the second trial of ``runs/lane_10.rst``: the flow of 00a9939 on
the branch ``output-buffers-at-pins``, which is not merged into main. Its
global placement stage fixes each output buffer (432, the scan outputs
apart) on the free site nearest its pin, in pin order along the edge, and
its placement stage releases them after ``improve_placement``. The
partition was built with ``make lane-gds lane-views`` in a work tree from
lane-9's scan database (7 threads), so synthesis, floorplan, grid and scan
swap are lane-9's, and signed off.

1. Buffers and wires
====================

The first run of the trial released the buffers before
``improve_placement``, which moved 49 of them up to 9 um back towards their
drivers; the flow of 00a9939 releases them after it. The following table
gives the buffer-to-pin distances (centre to centre) and the resistance
between buffer and pin in the flow's extraction of the first ECO round.

================================  ==========  ==========
Output buffers (432)              lane-9      lane-11
================================  ==========  ==========
Distance to the pin, median       1.76 um     1.40 um
Distance to the pin, largest      28.16 um    1.61 um
Beyond 5 um                       23          0
Resistance, median                100 ohm     91 ohm
Resistance, largest               619 ohm     156 ohm
Above 300 ohm                     9           0
``pack_word[105]``                619 ohm     75 ohm
================================  ==========  ==========

The distances of lane-11 are those of its placed database; on its final
database the median is 1.37 um and the largest still 1.61 um.

2. Build and sign-off
=====================

The rounds went without a pin access failure: routing 1,181 s, the
functional ECO round 712 s, the shift round 675 s, and the routing repair
stage found a clean report (17 s), against 1,201, 56, 1,937 and 493 s on
lane-9. ``signoff run signoff/rdi_lane.toml -j 6 --record`` (33 minutes, in
a work tree with no ``../shared``, so the lock check had nothing to compare
and said N/A) gave::

    SIGNOFF PASS rdi_lane: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record

=====================  ============  ============
Figure (sign-off)      lane-9        lane-11
=====================  ============  ============
Setup                  +8.6 ps       +13.2 ps
Hold                   +7.4 ps       +7.3 ps
Cell area              4,066.4 um2   4,066.4 um2
Placed cells           23,633        23,622
Wire length            122,029 um    122,647 um
Power                  21.46 mW      21.57 mW
=====================  ============  ============

3. What is left
===============

No top had been built on lane-11 when this record was written, so the
effect on the views' agreement with flat hold at the outputs
(``pack_word[105]``, 3.2 to 3.7 ps at FF on top-10 and top-12) was not
measured. top-13, on lane-9, then failed ``make view-flat-hold`` there by
0.5 ps (``runs/top_13.rst``), so the branch's two flow files were taken
into the main flow (80f846b), and top-14 is the first top built on
lane-11.
