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

The sign-off run had not been started when this record was written.
