.. ==========================================================================
.. lane_7.rst : partition for release 1.1
.. ==========================================================================

=================================================
lane-7: rdi_lane for release 1.1, signed off
=================================================

The partition was rebuilt from synthesis with ``make lane-gds lane-views``
on 4 threads, with the RTL of 16b1894 (``pack_valid`` removed) and the flow
of 28a2074 and eca703a, in an empty build folder. The flow changes are those
of review rows H1, H5, H6 and H8: every ``rdi_sync`` flop on its domain's
chains, 22 spare-cell clusters, views written at the transitions that the
routed top delivers, and the tree-built settings private to the stages after
the tree. The plain sign-off run passed every check but ``record``, whose
figures had moved (section 3), and ``signoff run signoff/rdi_lane.toml
--record`` then renewed ``runs/signoff.csv``.

1. Stages before the tree
=========================

``flow/lane/lane.mk`` gave ``CLOCK_TREE_BUILT=1`` to the stages after the
tree as target variables, and make passes target variables on to every
prerequisite that the target builds. A build through ``make lane-gds`` thus
ran floorplan, placement and the tree with the port budgets counted from a
built tree that did not exist yet. The settings are now private to their
stages, as the top's are. The placement reports show what it changed::

    lane-5  3_place_before_repair.rpt  worst slack max -2304.1   tns max -7058896.0
    lane-7  3_place_before_repair.rpt  worst slack max 40.5      tns max 0.0

Placement repair in lane-5 therefore worked on port paths that missed by
2.3 ns only on paper. Without that work the partition came out with 4.8%
less cell area (section 3).

2. Scan, spares and routing
===========================

Scan swapped 6,670 flops and kept the 16 reset synchroniser flops out. The
12 ``rdi_sync`` flops now sit on their domain's chains, each second stage
right after its first:

=====  ==========  =======
Chain  Clock       Flops
=====  ==========  =======
0      clk_lane    1,536
1      clk_lane    1,535
2      clk_core    1,800
3      clk_core    1,799
=====  ==========  =======

Sign-off's crossing check passed with the synchronisers on the chains. The
scan flush of the final netlist passed 4 of 4 chains and found every flop
off the chains listed (16 reset synchroniser flops and 22 spare flops).

Global placement received 22 spare clusters of 12 cells, 264 cells in all (4
at the marker lock, 3 at the lane configuration, 15 over the logic region).
The spare-cell table of the final database lists all 264 at their fixed
sites, every input on a tie cell.

The shift ECO round's routing stopped at 83 violations, spacing on M1 and M2
between the rails and the clock nets at the clock multiplexers, the root
buffers and the elastic buffer's clock gates, and did not clear them in its
remaining iterations (lane-5 had ended at 0)::

    Viol/Layer          M1     M2
    Metal Spacing       35     48

The new stage ``5_5_drc`` (``flow/common/drc_repair.tcl``) took the wires and
the non-default rules off the 29 nets named in that report and routed them
again, which left no violation. The views written before that stage differed
from those after it by at most 1.9 ps in any arc at SS and 1.0 ps at FF.

3. Results
==========

The following table compares the sign-off figures of lane-5 (release 1.0)
with lane-7. Slack is at SS for setup and FF for hold.

===========================  ==============  ==============
Figure                       lane-5          lane-7
===========================  ==============  ==============
Placed cells                 26,005          23,633
Cell area                    4,270.2 um2     4,066.4 um2
Utilization                  64.6%           61.5%
Wire length                  128,314 um      122,029 um
Power (TT, bench activity)   22.56 mW        21.46 mW
Static IR drop               0.43%           0.45%
Setup, func                  +7.3 ps         +8.6 ps
Hold, func and shift         +6.5, +6.3 ps   +7.4, +7.4 ps
Port registers off mean      22.0 ps         14.9 ps
Clock slew                   32.2 ps         28.7 ps
DRC, routing violations      0, 0            0, 0
===========================  ==============  ==============

The plain run (``build/signoff_plain/rdi_lane``) and the release run
(``--release``) both printed::

    FAIL  record       17 of 20 items passed, 0 s
            fail cell_area_um2: 4066.4, recorded as 4270.2 (within 85.4)
            fail power_mw: 21.464, recorded as 22.564 (within 0.451)
            fail wire_length_um: 1.2203e+05, recorded as 1.2831e+05 (within 2.57e+03)
    SIGNOFF FAIL rdi_lane (not signed off): 26 passed; failed: record; ...

Every other check passed, equivalence, crossings, timing at three corners in
both modes, IR, DRC, LVS, the bench and gate simulation among them. The run
with ``--record`` (6 jobs, 28 minutes) then renewed the partition's rows of
``runs/signoff.csv`` and gave::

    PASS  slack        36 of 36 items passed, 1379 s
    PASS  ir           2 of 2 items passed, 1402 s
    PASS  drc          3 of 3 items passed, 1565 s
    SIGNOFF PASS rdi_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

4. Not checked
==============

The function checks of these runs ran on the partition's own testbench. The
spare cells have no test of their own beyond the spare-cell table and the
scan flush's check that every spare input is tied and every output open.
