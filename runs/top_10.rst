.. ==========================================================================
.. top_10.rst : top for release 1.1
.. ==========================================================================

==============================================
top-10: rdi_top for release 1.1, signed off
==============================================

The top was rebuilt from synthesis with ``make top-gds`` on 8 threads, on
lane-7's views, with the RTL of 16b1894 and the flow of eca703a, in an empty
build folder. The flow changes are those of review rows H1, H5, H6 and H7:
every ``rdi_sync`` flop on the chains, 22 spare clusters, the ECO rounds
without the 23 ps of hold uncertainty at the partitions' clock pins, and the
M7 pair centred on the partitions' pin straps with the feed points moved.
The stages from synthesis to detailed routing read lane-7's views as they
were written before the partition's routing repair stage, and the ECO
rounds and sign-off read the views after it, which differ by at most 1.9
ps in any arc (``runs/lane_7.rst``, section 2).

1. Sign-off
===========

``signoff run signoff/rdi_top.toml -j 13 --record`` (35 minutes) passed
every check but one::

    FAIL  clocks       11 of 13 items passed, 1997 s
            fail slew/func/TT: 61.948 ps (at most 60), u_lines3.u_ctrl0.ce_reg/CLK; 1 of 6539 pins over
            fail slew/shift/TT: 61.948 ps (at most 60), u_lines3.u_ctrl0.ce_reg/CLK; 1 of 6539 pins over
    SIGNOFF FAIL rdi_top (not signed off): 28 passed; failed: clocks; ...

The chip-enable register of lane 3's bank A sits at y = 472.8 um, beside the
bank's chip-enable pin, 9 um past the leaf's bank clock pin (25 fF), while
the leaf's other 21 sinks lie between y = 459 and 465 um. The shift round now
moves that register beside the other sinks of its leaf, as it moves the
``clk_mgmt`` reset synchroniser (``ECO_NEAR_CLOCK_SINKS`` in
``flow/top/top.mk``). The rebuild from the shift round on is the second pass
of this run.

The following table compares the sign-off figures of top-9 (release 1.0)
with this pass. Top figures rest on the typical-only bank model and are
estimates.

===========================  ==============  ==============
Figure                       top-9           top-10, first
===========================  ==============  ==============
Placed cells                 26,981          26,703
Cell area                    4,447.9 um2     4,441.9 um2
Wire length                  545,370 um      532,367 um
Power (TT, bench activity)   213.2 mW        208.4 mW
Static IR drop               1.98%           1.17%
Setup, func, SS              +39.1 ps        +36.2 ps
Hold, func, FF               +9.7 ps         +9.4 ps
Hold, shift, FF              +8.0 ps         +9.4 ps
Clock slew, TT               56.6 ps         61.9 ps (fail)
DRC, routing violations      0, 0            0, 0
===========================  ==============  ==============

The static drop fell from 1.98% to 1.17% with the centred M7 pair (review
row H7), near the 1.13% that the grid study read (``runs/top_ir_study.rst``,
section 6). The scan flush of the final netlists passed 20 of 20 chains and
found every flop off the chains listed (8 reset synchroniser flops and 22
spare flops in the top, 16 and 22 in each partition). The top's chains hold
2,138, 2,138, 2,138 and 117 flops.

2. Project checks
=================

The project's checks ran on this pass's sign-off outputs.

======================  ==================================================
Check                   Result
======================  ==================================================
Flat timing, func       setup +14.7 ps SS, hold +0.3 ps FF, no
                        unconstrained endpoint
Flat timing, shift      hold +38.8 ps SS, +1.9 ps FF
Clock report            core insertion 485.2 ps SS, 338.5 ps FF; core
                        skew 72.9 ps SS, 45.6 ps FF (nominal); lane skew
                        15.6 ps, 10.8 ps
Gray buses              112.2 ps delay, 3.4 ps skew SS; 52.1 ps, 1.4 ps FF
Cell mix                SLVT 8.9% (10,755 of 121,235)
Bank read check         12 banks, 0 of 2,592 read bits wrong
Floorplan, both levels  pass on the placed databases
Four-state, latency     pass
======================  ==================================================

The core skew with derates and common-path credit is 131.6 ps at SS and
87.2 ps at FF (not judged).

3. Views against flat timing
============================

``make view-flat-hold`` compares hold at the partition pins through the
views with flat timing. It failed in every mode and corner it finished::

    FAIL view_flat_hold func slow: 60 pins compared, largest difference 19.9 ps at u_lane1/pack_word[381] (view 88.0 ps, flat 68.0 ps, view kinder)
    FAIL view_flat_hold func fast: 1017 pins compared, largest difference 9.4 ps at u_lane1/pack_word[402] (view 16.7 ps, flat 7.3 ps, view kinder)
    FAIL view_flat_hold shift slow: 21 pins compared, largest difference 22.5 ps at u_lane0/scan_en (view 98.3 ps, flat 75.8 ps, view kinder)

The west inputs, which read up to 40.6 ps kinder through release 1.0's
views, are no longer the worst pins. The partition's outputs into the banks
still read up to 9.4 ps kinder at FF and 19.9 ps at SS, and ``scan_en``
reads 22.5 ps kinder at SS. The views are written with a 10 fF load on every
output, and the bus median of 49.3 ps stands in for ``scan_en``
transitions of up to 130 ps. These are the likely causes. The loads at the
top's partition outputs were not measured in this run. Flat hold stays
positive (+0.3 ps in ``func`` and +1.9 ps in ``shift`` at FF) because the
top's closing rounds repair with a 10 ps margin. Review row H1 is therefore
not met: the next step is to write the views with the loads that the top
presents at each output and with per-pin transitions where a bus spreads
widely. The shift fast comparison had not finished when this record was
written.

4. Second pass
==============

With the flow of 5f8ac45, the top was rebuilt from its shift round, which
moved ``u_lines3.u_ctrl0.ce_reg`` from y = 472.8 um to 460.1 um beside the
other sinks of its leaf. The closing round and the routing repair stage left
no violation. ``signoff run signoff/rdi_top.toml -j 13 --record`` (30
minutes) then renewed the top's rows of ``runs/signoff.csv`` and gave::

    PASS  clocks       13 of 13 items passed, 1833 s
    PASS  constrained  19 of 19 items passed, 1841 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS rdi_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The following table gives the second pass's sign-off figures.

===========================  ==============
Figure                       top-10
===========================  ==============
Placed cells                 26,715
Cell area                    4,442.8 um2
Power (TT, bench activity)   208.5 mW
Static IR drop               1.17%
Setup, func, SS              +36.3 ps
Hold, func, FF               +9.5 ps
Hold, shift, FF              +9.3 ps
Clock slew, TT               55.0 ps
DRC, routing violations      0, 0
===========================  ==============

The project's checks passed again on the second pass with the figures of
section 2 (flat hold +0.3 ps in ``func`` and +1.8 ps in ``shift`` at FF).
``make handoff`` wrote 33 files, with the chain and spare-cell tables, and
read each of the 12 generated SDCs back in a clean OpenSTA session::

    PASS handoff_sdc_check rdi_top func slow: 8827 port-path endpoints within 1.0 ps of sign-off
    PASS handoff_sdc_check rdi_top shift fast: 21904 port-path endpoints within 1.0 ps of sign-off
    PASS handoff: 33 files in build/handoff/manifest.txt

The scan flush of the second pass's netlists passed 20 of 20 chains again.
``make view-flat-hold`` on the second pass finished all four runs. The
three of section 3 gave the same figures, and the fourth read::

    FAIL view_flat_hold shift fast: 302 pins compared, largest difference 32.4 ps at u_lane0/scan_in[2] (view 42.0 ps, flat 9.7 ps, view kinder)

The partition's ``scan_in`` pins see transitions of 11 to 130 ps at FF
behind a bus median of 84.4 ps, so row H1 stays open on the inputs with a
wide spread as well as on the outputs.

The log of the shift round is incomplete, because a second make of the same
stage was started and stopped during the round, and only one of them wrote
the database.
