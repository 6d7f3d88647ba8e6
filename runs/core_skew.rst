.. ==========================================================================
.. core_skew.rst : clock skew measure, release 1.0 layout
.. ==========================================================================

=============================================
Clock skew on the release 1.0 layout
=============================================

The core clock reaches 20,858 sinks: 14,428 flip-flops in the four
partitions, 6,418 flip-flops of the top and the clock pins of the 12 banks.
Two trunks carry it from the ``clk_core`` port, one to the partitions and
one through the top multiplexer to the top's registers and banks, so a
partition register and a top register share no pin of the tree but the
port. Each lane clock reaches the 3,079 flip-flops of its partition.

1. Measure
==========

The core skew of 100 ps and the lane skew of 80 ps are clock-tree targets.
Skew is the latest less the earliest arrival of the active edge over every
flip-flop and bank clock pin of the clock in both levels, with propagated
clocks and extracted wiring at nominal delays, that is with the timing
derates set to 1.0. It is judged at the slow and at the fast corner. On-chip
variation is already budgeted in every timing check by the 5% early and
late derates and by the clock uncertainties. Counting it into the tree
target as well would count it twice, so the target bounds only what the
tree builder controls.

Even with the derates at 1.0 the timer's early and late analyses differ.
The kit's Liberty gives every input pin a capacitance range (1.745 to
2.338 fF on the rising input of ``BUFx16f_ASAP7_75t_SL`` at SS), and the
early analysis loads each net with the low end. At SS this makes the
nominal early arrival of a core sink about 21 ps earlier than its late one.
The clock report therefore reads the spread within the late analysis and
within the early analysis and judges the larger. The latest late less the
earliest early nominal arrival is printed beside it for information.

Insertion stays the latest late arrival with the SDC's derates, and the
matched groups stay as they were. The following table gives the limits.

===============  =========  ======  =========================================
Clock            Insertion  Skew    Port registers off their mean late arrival
===============  =========  ======  =========================================
``clk_core``     595 ps     100 ps  40 ps (1,045 east output registers)
``clk_lane<l>``  350 ps     80 ps   40 ps (801 capture registers a lane)
===============  =========  ======  =========================================

Beside the judged figures the report gives, without judging them, the
spread of late arrivals with the derates (the former measure), the latest
late less the earliest early arrival over every pair of sinks less the
common-path credit where their paths part, and the same over pairs joined
by a data path. For related pairs, setup skew is the launch's late arrival
less the capture's early one and hold skew the capture's late arrival less
the launch's early one. The search takes captures in order of the most
they could reach and stops once no capture left can beat the worst pair,
so the related figures are exact.

2. Inputs
=========

The inputs are those of release 1.0 (127fc4e). The netlists are the
sign-off exports of both levels, linked flat with the partition under each
of ``u_lane0`` to ``u_lane3``, with sign-off's SS and FF SPEF and
``constraints/rdi_top_func.sdc``. ``make clock-report`` and ``make
clock-report-fails`` were read with ``make -n`` and their commands run on one
thread with ``CHECK_SOURCE=signoff``, each netlist, SPEF and the ORFS
settings named on the command line. Each corner takes about 2.5 minutes in
OpenSTA 3.1.0. Every sink's arrivals are written beside the report
(``clock_report_func_<corner>_sinks.tsv``).

The bank clock pins load their leaf nets through the typical-only SRAM
model at both corners, so every bank arrival is an estimate. The 12 bank
pins arrive at 411.2 to 441.4 ps at SS and 289.5 to 306.9 ps at FF
(nominal, late analysis). They set neither extreme, and the core skew
in the late analysis is the same without them.

3. Results
==========

Every judgement passed at both corners, and the core skew meets 100 ps at
both. The following table gives the judged figures.

=================================  ========  ========  ======
Figure                             SS        FF        Limit
=================================  ========  ========  ======
``clk_core`` insertion             477.9 ps  330.2 ps  595 ps
``clk_core`` skew, late analysis   76.9 ps   49.0 ps   100 ps
``clk_core`` skew, early analysis  75.2 ps   49.0 ps   100 ps
``clk_lane<l>`` insertion          228.5 ps  144.0 ps  350 ps
``clk_lane<l>`` skew               19.0 ps   16.2 ps   80 ps
East output registers off mean     27.3 ps   21.5 ps   40 ps
Capture registers off mean         6.8 ps    4.7 ps    40 ps
=================================  ========  ========  ======

The lane figures are the worst of the four lanes, which lie within 0.8 ps
of each other. The following lines are from the SS report::

    Clock       Sinks  Insertion  Limit     Late    Early     Skew  Limit  Result
    clk_core    20858      477.9    595     76.9     75.2     76.9    100  pass
               late 455.1 at u_lane2/u_aligner.shift_data[330]_reg/CLK, 378.3 at u_deskew.u_search.reference[4]_reg/CLK
               early 433.3 at u_lane2/u_aligner.shift_data[330]_reg/CLK, 358.1 at u_deskew.u_search.reference[4]_reg/CLK
    PASS clock_report func slow: clk_core insertion 477.9 skew 76.9, clk_lane0 insertion 228.4 skew 19.0, ...

The following table gives the figures that are not judged.

=========================================  ========  ========  ========  ========
Figure                                     Core SS   Core FF   Lane SS   Lane FF
=========================================  ========  ========  ========  ========
Nominal, latest late less earliest early   97.0 ps   61.8 ps   29.6 ps   21.9 ps
Late spread with derates                   80.7 ps   51.4 ps   20.0 ps   17.0 ps
Latest late less earliest early, credit    137.7 ps  90.1 ps   40.4 ps   29.8 ps
Related pairs, setup                       131.9 ps  85.4 ps   39.2 ps   28.5 ps
Related pairs, hold                        131.1 ps  84.8 ps   40.4 ps   29.8 ps
=========================================  ========  ========  ========  ========

The core's credited figure is set by ``u_lane2/u_aligner.shift_data[330]_reg``
(477.9 ps late) against ``u_deskew.u_search.reference[4]_reg`` (340.2 ps
early), whose paths part at the ``clk_core`` port, so the credit is 0. The
worst related pairs also run between a partition and the top with no
credit: ``u_lane2/u_packer.pack_marker_reg`` to
``u_deskew.marker_delay[6]_reg`` in setup, and
``u_deskew.deskew[0]_reg`` to ``u_lane0/u_aligner.remainder_select[2]_reg``
in hold. Related pairs include paths under timing exceptions. In each lane
the paths part at the output of ``u_clock_mux_lane``, with 9.3 ps of credit
at SS and 4.6 ps at FF.

4. Earlier figures
==================

Three earlier skew figures count different things, and none of them is the
tree target. The following table sets each against the arrivals of this
run at SS. The top-only figures are read from the SS sink table of this
run.

=========  ====================================================  =====================
Figure     What it counts                                        This run, SS
=========  ====================================================  =====================
80.7 ps    Spread of late arrivals with the derates over all     80.7 ps
           20,858 core sinks (the clock report until now,
           top-9)
121.0 ps   Sign-off's ``clock_skew_ns`` for the top (0.12089     ``clk_core`` on that
           in the release 1.0 report), the spread of midway      basis 55.3 ps (39.1 ps
           arrivals of ``clk_scan`` in ``shift`` at SS over      at FF)
           the top's own registers, which sign-off does not
           judge
101.7 ps   Latest late less earliest early arrival over the      115.4 ps
           top's 6,418 flip-flops, without credit (top-4,
           ``runs/checks_top4.rst``)
=========  ====================================================  =====================

The 80.7 ps is the nominal late spread of 76.9 ps with the 5% late derate
applied. The 121.0 ps is a figure of the scan clock in ``shift``, not of
``clk_core``. The 101.7 ps of top-4 and its 115.4 ps on release 1.0 set a
late arrival against an early one, so they hold the derates and the
capacitance range on both sides.

5. Failing cases
================

Both cases of ``make clock-report-fails`` failed as they must at SS. With
``tests/cases/clock_report_bank_off.sdc`` the check stopped at ``clk_core
does not reach u_lines1.u_bank2.u_ram/clk``. The new case
``tests/cases/clock_report_late_sink.sdc`` gives the clock wire of
``u_lane1/u_aligner.shift_data[100]_reg`` 90 ps, which leaves insertion
within its cap and breaks the skew alone::

    FAIL clock_report func slow: missed clk_core skew; clk_core insertion 565.9 skew 160.7, ...
    PASS clock_report_fails_skew: the check failed as it must

6. Not covered
==============

The clock report has no TT corner, so no figure of this record is at TT.
``clk_mgmt`` and ``clk_scan`` have no skew target and are not read.
Related pairs are found through the timer's fan-in at each capture's data
pins, and paths under false-path or maximum-delay exceptions were not
removed. Sign-off's own skew figure was taken from its report and not
recomputed here.

7. Skew with variation
======================

With the derates and common-path credit the core reads 137.7 ps at SS,
above the 100 ps that the tree target sets at nominal delays. The paths
that this spread touches are timed with the same derates in flat timing,
which passed on release 1.0 (setup +30.8 ps at SS, hold +3.3 ps at FF), so
no path fails because of it. Three causes add up. The two trunks share only
the port, so about 57 ps of variation on some 400 ps of insertion gets no
credit. The partition sinks sit at the late edge (465.5 to 477.9 ps late)
against 397.2 to 463.4 ps for the top's taps, because the top's tap balance
pads at placement estimates and the routed top tree came out faster. The
top's own late spread is 66 ps, from the ``lane2_west`` tap (397.2 ps, no
pad) to the banks (463.4 ps at ``u_lines1.u_bank1``).

The following table gives changes of ``flow/top/cts.tcl`` that would lower
the credited figure, modelled linearly from the routed SS arrivals (a pad
taken as 22.1 ps late and 19.7 ps early, a bank leaf driver as 15 ps). They
are estimates, not rebuilt trees, FF was not modelled, and none is in the
flow.

===================================================================  ==============
Change                                                               Modelled, SS
===================================================================  ==============
As built                                                             137.7 ps
(a) Two of the four pads before each partition pin removed           101.5 ps
(a) and (b) a leaf driver of its own for each bank                   93.7 ps
(a) and (c) the core clock mux at the die centre on one shared       96.7 ps
trunk, with ``clk_scan`` taken from the end of its trunk there
(a), (b) and (c)                                                     88.9 ps
===================================================================  ==============
