.. ==========================================================================
.. top_6.rst : top rebuilt end to end on the rebuilt lane-5 views
.. ==========================================================================

=====================================================
top-6: rdi_top from a clean checkout, both ECO rounds
=====================================================

The partition and the top were rebuilt from an empty ``build/`` at c2e0dcf
(flow as at dc0e6b2, frozen RTL 6884625): ``make lane-gds lane-views`` on 4
threads, then ``make top-gds`` on 8. The partition took 73 minutes, and
``signoff run signoff/rdi_lane.toml --release`` on it gave SIGNOFF PASS with
27 checks passed and the record check within 2% of ``runs/signoff.csv``, so
lane-5 repeated. The top read the final lane-5 views in every stage, from
placement on, where top-5 had placed and routed on views written before the
partition's last ECO change.

1. Placement and clock tree
===========================

The following table gives the tree stage's figures. Each stage repeated
top-5's count to the cell where both were read (22,373 placed cells against
top-5's 22,375, the tree's 2,116 hold endpoints).

===================================  ===================  ===================
Figure                               SS                   FF
===================================  ===================  ===================
Top cells, placed, no taps           22,373               --
Core insertion, at most              585.8 ps (595)       427.8 ps
Core skew, partitions and top        41.7 ps (100)        33.0 ps
East registers off their mean        20.2 ps (40)         14.7 ps
Partition ``clk_core`` pins          420.4 to 420.6 ps    315.2 to 315.4 ps
Bank clock pins                      566.7 to 585.8 ps    416.3 to 427.8 ps
``clk_mgmt`` registers               445.6 to 490.5 ps    331.5 to 375.4 ps
Hold buffers, tree stage             3,384                --
===================================  ===================  ===================

2. Routing
==========

Global routing used 9.77% of the tracks with no overflow. On its estimates
setup read -30.7 ps and hold +10.0 ps, the setup miss on the flow's own
stand-in for ``scan_en`` into ``u_lane3``, which sign-off times in ``shift``
only. Detailed routing took 1,781 s and went through 7,723, 1,157, 992, 18,
1, 1 and 0 violations.

3. ECO rounds
=============

The functional round repaired 10 slew misses with 10 buffers and 18 hold
endpoints with 26 buffers, and rewired 117 nets. Its detailed routing
stopped once on DRT-1231 at ``u_lines3.u_line0.hold[145]_reg/SE``, rerouted
that pin's net and ran again. Both runs then held at 185 or 186 markers
through their remaining passes::

    81  Metal Spacing M2, 27 x 37 nm
    19  Metal Spacing M2, 27 x 118 nm
    ...
    170 Metal Spacing, 6 Lef58EolKeepOut, 9 Recheck in all

Most markers lie between a clock net of the tree and a supply rail on M2, 27
nm apart. The tree's clock nets carry a non-default rule with 36 nm of
spacing on M2, against 18 nm in the LEF. A fresh router session on the
routed database before the ECO (``5_2_route.odb`` with one net unrouted)
found 190 markers in its first pass, although the routing stage had ended
at 0, so most markers come with reading the routed clock wires again rather
than with the ECO's cells. ``signoff run --only routing`` on the functional
round's database (a copy of the configuration naming ``5_3_eco.odb``)
passed 5 of 5 items with the note that nets with a non-default rule are held
to the LEF's spacing. On that database's extracted wiring the flow's
constraints give setup +20.5 ps at SS and hold +5.3 ps at FF; the round's own
after-report, on global-route estimates, reads hold down to -49.7 ps and was
not used.

The shift round was killed once by the kernel's memory limit while a router
experiment and a sign-off check shared the machine, and was run again from
``5_3_eco.odb`` alone. On the extracted functional round it found hold
misses down to -66.9 ps at SS on ``clk_scan``, at ``u_lane0/scan_in[3]``
and the request synchronisers of ``u_regs``, and repaired 27 slew misses
with 48 buffers and 37 hold endpoints with 136 buffers, rewiring 336 nets.
Its detailed routing stopped on DRT-1231 at the same ``SE`` pin as the
functional round's, after passes at 1,335 and 165 markers, and ran again
after rerouting that pin's net.

4. Sign-off
===========

The output stage took 2 minutes and the stream-out under 1. ``signoff run
signoff/rdi_top.toml --record`` on the layout then ended::

    FAIL  slack        40 of 42 items passed, 1021 s
            fail output_setup/func/SS: -0.014521 ns (at least 0), u_lane3/scan_out[1] to scan_out[13]; 1 of 1098 endpoints miss, by 0.01452 ns in all
            fail hold/shift/FF: -0.004587 ns (at least 0), scan_in[0] to u_lane0/scan_in[0]; 1 of 25609 endpoints miss, by 0.004587 ns in all
    FAIL  clocks       11 of 13 items passed, 2180 s
            fail slew/func/TT: 109.03 ps (at most 60), u_reset_sync_mgmt.meta_reg/CLK; 2 of 6539 pins over
            fail slew/shift/TT: 109.03 ps (at most 60), u_reset_sync_mgmt.meta_reg/CLK; 2 of 6539 pins over
    SIGNOFF FAIL rdi_top (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

The following table sets its figures against top-4's.

=============================  ==================  ===================
Figure                         top-4               top-6
=============================  ==================  ===================
Setup, func, SS                +4.2 ps             -14.5 ps (one port)
Setup, shift, SS               -2.25 ns            +487.4 ps
Hold, func, FF                 -108.1 ps           +5.7 ps
Hold, shift, FF                -79.6 ps            -4.6 ps (one pin)
Clock slew at TT, worst pin    63.0 ps             109.0 ps
Static IR drop, worst rail     5.40%               1.98% (13.9 mV)
Router markers, DRC            11, 0               0, 0
Cell area                      4,389.2 um2         4,437.7 um2
Power                          210.3 mW            213.2 mW
=============================  ==================  ===================

Every other check passed, among them drc, lvs, routing, ir, electrical,
equiv, rtl, gatesim (24 of 24), bench, coverage, mutants, crossings, grid,
levels (lane-5's release run) and goals. Each of the three misses is in
``signoff/pending`` with its cause:

- The ``scan_out[13]`` port path runs 400 um from lane 3's pin to the south
  edge. The shift round rewired its first two nets, which grew from 13.9 and
  13.6 fF to 19.5 and 20.0 fF, and the path fell from +33.2 ps after the
  functional round, because the shift round times only ``shift``.
- ``scan_in[0]`` counts from the mean ``clk_scan`` arrival at the top's
  registers (260.7 ps), and the partition pin needs 69.0 ps of hold after
  its own ``clk_scan`` pin (267.7 ps). The shift round's 5 ps margin on the
  flow's extraction left it 4.6 ps short on sign-off's.
- The tree put ``u_reset_sync_mgmt.meta_reg`` and ``hold_reg``, placed near
  y = 348 um, on a ``clk_mgmt`` leaf whose driver and seven other sinks lie
  near y = 490 to 516 um. The leaf is unchanged from detailed routing on,
  and the flow holds clock nets to Liberty's slew limits rather than
  sign-off's 60 ps at TT.

The two ``u_reset_sync_mgmt`` pins already read 140 ps of slew at SS on
the tree stage's placement estimates. A trial of the tree stage with
``set_max_transition -clock_path 50`` ahead of ``clock_tree_synthesis``
left them at 140 ps, so the limit alone does not split the leaf.

Each cause lies in the flow and calls for another layout run: a closing
functional round after the shift round, a larger hold margin on the scan
inputs in the shift round, and a leaf of its own for the far pair of
``clk_mgmt`` sinks. None was run here.

5. Project checks
=================

``make -k CHECK_SOURCE=signoff project-checks`` on the sign-off netlists and
SPEF of top-6 and lane-5 gave::

    PASS clock_report func slow: clk_core 486.6/89.4 ps, clk_lane0 228.4/20.0 ps, ... east outputs +-27.9 ps, capture 0 +-6.8 ps, ...
    PASS clock_report func fast: clk_core 337.9/59.1 ps, clk_lane0 143.9/17.0 ps, ... east outputs +-22.4 ps, capture 0 +-4.7 ps, ...
    PASS gray_bus func slow (4 buses, worst delay -24.2 ps, skew 50.4 ps)
    PASS gray_bus func fast (4 buses, worst delay -71.0 ps, skew 21.7 ps)
    FAIL flat_timing func slow: setup worst -167.4 ps, total -245546.3 ps, 3200 violators; hold worst 34.0 ps, total 0.0 ps, 0 violators
    PASS flat_timing func fast: setup worst 167.2 ps, total 0.0 ps, 0 violators; hold worst 5.7 ps, total 0.0 ps, 0 violators
    FAIL flat_timing shift slow: setup worst 356.5 ps, total 0.0 ps, 0 violators; hold worst -25.9 ps, total -129.9 ps, 15 violators
    FAIL flat_timing shift fast: setup worst 475.8 ps, total 0.0 ps, 0 violators; hold worst -45.1 ps, total -2508.2 ps, 325 violators
    PASS cell_mix: SLVT 11581 of 130866 cells, 8.8% (limit 28%)
    PASS bank_read_check: 12 banks, 0 of 2592 read bits wrong

``make -k CHECK_SOURCE=signoff project-checks-fails`` on the same inputs
failed each check on its bad input as it must: a bank cut off from the core
tree, a slow pointer bit in lane 2 (220.0 ps of skew), unmeetable
uncertainty (setup -855.6 ps, hold -958.0 ps), a partition swapped to SLVT
(81.6%), an unparsed ``initial`` statement, and a buffer on one bank read
bit.

``make scan-flush-top`` on the routed top netlist, with the routed
partition netlist in each copy, shifted every chain as listed::

    compile 14.9 s, simulation 2754.2 s, total 2773.5 s
    PASS: 20 of 20 chains flush as listed

Core skew across partitions and top rose from 51.1 ps (checks-top4) to
89.4 ps at SS, the latest sink in a partition (486.6 ps) and the earliest in
the top's deskew search (397.2 ps). The Gray-bus figures are in
``gray_bus.rst``.

Flat timing fails at port paths whose budget counts from a different clock
arrival than the top's sign-off. Flat, ``at_mean_arrival`` averages over
every register on the port's clock, the partitions' included, and for
``clk_lane<l>`` these are the capture registers behind the partition's lane
tree (about 216 ps at SS). Sign-off at the top sees the partition as a view
and counts from the ``clk_lane`` pin, which lane-5 now times its west
inputs against (review row R29), and lane-5's hold repair put HB delay
cells on those inputs (four ``HB4xp67``, 561 ps, on ``lane0_mdiff[474]``).
Flat, the west inputs miss setup by up to 167.4 ps. In ``shift`` the listed
misses are ``reg_rdata`` outputs, whose ``clk_scan`` reference moves the
same way. The two references need to be made one, in the constraints of
both levels, before flat timing can pass. This is open.
