.. ==========================================================================
.. top_4.rst : top on the routed partition's views, up to detailed routing
.. ==========================================================================

====================================================
top-4: rdi_top on the lane-4 views at 591ac2f
====================================================

The top was rebuilt from synthesis with ``make top-gds`` on 6 threads, on the
views of the routed lane-4 partition written before its ECO rounds (their
clk_core insertion differs from the final views by 0.1 ps). Detailed routing
ran its 64 passes in about 2 h and ended with 11 violations. For time, the
make run was stopped there: the two ECO rounds were not run, and the fill,
extraction and output stage (``flow/common/finish.tcl``) and the flow's
stream-out were run by hand on ``5_2_route.odb``. Sign-off's Yosys then
refused the netlist, because the trunk buffers and their nets shared names;
``flow/top/rename_clock_nets.tcl`` renamed 102 nets on the routed database,
and the trunk script now names its nets apart. The sign-off run is on that
database.

1. Clock tree
=============

The core trunks of ``flow/top/cts.tcl`` aim each partition's clk_core pin
earlier by the partition's own insertion, read from its views (139.5 to
159.2 ps at the slow corner, 92.0 to 105.6 ps at the fast corner). The
stage's report, on placement estimates::

    group                              corner   pins      min     mean      max   spread
    partition registers, most inside   slow       4    579.3    579.4    579.5      0.2
    bank clk pins                      slow      12    559.3    567.4    579.6     20.3
    top core registers                 slow    6445    536.5    552.4    577.2     40.7
    core, partitions and top           slow            536.5             579.6     43.1
    east registers, off their mean     slow                                        22.5

Core insertion is at most 579.6 ps against 595 ps, and skew 43.1 ps against
100 ps (38.0 ps at the fast corner). The east output registers sit within
22.5 ps of their mean against 40 ps. The stage added 2,190 hold buffers,
against 14,210 in the top-3 trial, which ran out of buffers on the lane pins
that the flow now leaves to the partition.

2. Global and detailed routing
==============================

===========================  ===============
Figure                       top-4
===========================  ===============
Top cells, placed, no taps   23,847
Setup WNS, SS, tree stage    +13.5 ps
Hold WNS, FF, tree stage     +9.7 ps
Global-route usage           9.41%
Overflow                     0
Setup WNS, SS, routed est.   +12.4 ps
Hold WNS, FF, routed est.    +10.1 ps
Hold buffers at global route 30
===========================  ===============

The demand picture (``rdi_top_congestion.png``) is hottest along the bank
column's pin edge, with a peak tile at 93% of its tracks and 0.43% of tiles
above 80%. Detailed routing fell from 8,575 violations in its first pass to
1,230, 979 and 38, and then held at 11 to 12 for the later passes.

3. Routed, before the ECO rounds
================================

The flow's own report after fill, on its extraction, read setup +14.1 ps and
hold -12.8 ps (TNS -21.1 ps) in the flow's constraints, which leave the lane
pins out, with no slew or capacitance miss. The ECO rounds would have taken
the remaining hold. Hold at the partitions' lane pins is excluded from the
flow's repair and fails in sign-off (review row R29).

4. Sign-off
===========

``signoff run signoff/rdi_top.toml --record`` on this database ended::

    SIGNOFF FAIL rdi_top (not signed off): 25 passed; failed: routing, ir, clocks; open: slack

======================  =================================================================
Check                   Result
======================  =================================================================
routing                 11 M4 spacing markers, each at a bank's top pin where the next
                        bank abuts (for example u_lines0.u_bank0.u_ram and
                        u_lines0.read_data[216] at 157.172 50.616 um)
ir                      7.78% on VSS and 7.64% on VDD against 2%, worst at a bank; the
                        configuration's feed points stop at x = 144.28 um and leave the
                        bank column's M7 straps unfed
clocks                  one pin at 63.0 ps slew at TT against 60 ps
                        (u_deskew.config_aligned[1]_reg/CLK)
slack (open)            hold func -108.1 ps SS, -86.0 ps FF at the lane pins (R29);
                        setup shift -2.25 ns on scan_en; hold shift -93.9 ps SS
passed                  drc (0), lvs, equiv, crossings, electrical, gatesim (24 of 24),
                        bench, coverage (100% lines, 99.3% branches), mutants (27 of 30,
                        18 of 20), grid, macros, power (210.3 mW), sdc, goals (die area)
======================  =================================================================

The configuration's feed points were then completed with the column over the
banks, and ``signoff run signoff/rdi_top.toml --only ir`` read 5.40% on VDD
and 5.01% on VSS, now worst inside ``u_lane1``, whose grid the top joins only
through the partition's M6 strap pins.

Sign-off's own clock figures for the top's registers, routed and extracted,
are 425.5 ps of latency and 117.1 ps of skew, against the tree stage's 43.1 ps
estimate over the top and partition registers together. That gap was not
traced. Setup in func at SS is +4.2 ps.

