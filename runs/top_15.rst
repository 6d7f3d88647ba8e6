.. ==========================================================================
.. top_15.rst : the top of main's flow at a3ff0be
.. ==========================================================================

=========================================
top-15: rdi_top of main's flow at a3ff0be
=========================================

The top was rebuilt from synthesis with ``make lane-views top-gds`` in a
clone of a3ff0be, 8 threads, on lane-11's routed partition
(``runs/lane_11.rst``; its views rewritten at a3ff0be's committed
transitions), with 28 fixed pin drivers a partition (``test_mode`` keeps
the top's own drivers since 94599da, after top-14's slew miss,
``runs/top_14.rst``). The build was cut by the end of a working session in
its detailed routing and resumed by make from the global-route database;
the stages are deterministic at a fixed thread count, so the resumed run is
the one a single invocation gives. A clean clone of f1a552a (the same flow,
later records only) built the partition equal to lane-11 in its database
and netlist, and its views equal to those top-15 was placed on, byte for
byte.

1. Build
========

==========================  ====================  ====================
Stage                       top-14                top-15
==========================  ====================  ====================
Pin drivers                 116                   112, at most 2.58 um
                                                  from their pins
Tree stage, hold buffers    3,875                 3,905
After routing, worst hold   +4.3 ps               +7.6 ps
at u_lane0's scan inputs    (scan_in[0])          (scan_in[0])
First ECO round             6 slew nets,          4 slew nets (5
                            3 endpoints,          buffers), 2 endpoints,
                            3 buffers             2 buffers
Shift round                 80 and 3 endpoints,   80 and 5 endpoints,
                            48 and 3 buffers      3 and 7 buffers
Closing round               10 endpoints,         1 slew net, 20
                            10 buffers            endpoints, 22 buffers
==========================  ====================  ====================

Routing took 3,017 s, the three ECO rounds 2,223, 1,904 and 2,141 s. The
flow's last report read setup +22.1 ps and hold +5.5 ps, and lists all 112
drivers still as BUFx4_ASAP7_75t_R (FLW-0224).

2. Sign-off
===========

``signoff run signoff/rdi_top.toml -j 14 --record`` ended ``SIGNOFF FAIL
rdi_top (not signed off): 27 passed; failed: clocks; not applicable: lock,
frozen, antenna, rebuilt, faults, record``, with setup +22.1 ps (func SS),
hold +5.5 ps (func FF) and +7.5 ps (shift FF), 28,578 placed cells,
4,602.8 um2, 540,819 um of wire, 210.09 mW and 1.17% static drop. The
electrical check, which top-14 failed at ``test_mode``, passed (13 of 13).
The failing check::

    FAIL  clocks       11 of 13 items passed
            fail slew/func/TT: 60.335 ps (at most 60), u_lines3.u_line0.slice[8]_reg/CLK; 1 of 6539 pins over
            fail slew/shift/TT: 60.335 ps (at most 60), u_lines3.u_line0.slice[8]_reg/CLK; 1 of 6539 pins over

3. The clock slew miss
======================

The register shares its clock leaf
(``clknet_3_5_0_clock_register_lane2_u_bank2_net14596``, a BUFx12f) with
eleven other registers, a clock load cell and the clock pin of
``u_lines2.u_bank2``. The banks are hung on the nearest register leaf after
the tree is built (``flow/top/cts.tcl``), so that leaf's driver was sized
for its registers alone, and the bank pin's 25 fF is most of the net's
35.5 fF. Read from sign-off's TT extraction, the routed leaf runs 847 ohm to
the bank pin and passes ``slice[8]_reg`` 730 ohm from the driver, so that
register sees most of the bank's load through that resistance: 60.3 ps at
TT (68.1 ps at SS), where the registers near the driver read 41 ps. The
wiring of that net was the same from detailed routing to the last round
(4.87 fF of wire at each stage's extraction), so no ECO round moved it; on
top-14 the same leaf was routed differently and read 45.1 ps at most. The
next pins at TT lie on such leaves too: ``u_lines1.u_line2.slice[6]_reg``
(54.5 ps, on ``u_lines1.u_bank0``'s leaf), ``u_lines3.u_bank2``'s own
clock pin (53.3 ps) and ``slice[5]_reg`` of the same leaf (53.2 ps).

Since bd0389f the closing ECO round gives a bank's clock pin a clock buffer
of its own (BUFx8_ASAP7_75t_SL, beside the pin) wherever a register on its
leaf reads more than 60 ps at SS, where those pins read 0.86 to 0.89 times
their SS slew at TT (``ECO_MACRO_CLOCK_SLEW``, ``flow/common/eco.tcl``). On
top-15's shift-round database it picks ``u_lines2.u_bank2`` (68.1 ps at
``u_lines3.u_line0.slice[8]_reg``) and ``u_lines1.u_bank0`` (63.5 ps at
``u_lines1.u_line2.slice[6]_reg``). top-16 is top-15 with that closing
round: the rounds before it are unchanged, since the rule runs only where
the variable is set.

4. The views against flat timing (review row H1)
================================================

``make view-flat-hold`` on top-15's sign-off run, with the views that it
was built and signed off on:

==========  ========================================================
Mode,       Result
corner
==========  ========================================================
func SS     PASS, 93 pins; 1.1 ps at ``u_lane0/pack_word[404]``
func FF     PASS, 643 pins; 1.3 ps at ``u_lane0/pack_word[44]``
shift SS    PASS, 40 pins; 1.0 ps at ``u_lane3/pack_word[307]``
shift FF    PASS, 332 pins; 0.7 ps at ``u_lane2/pack_word[182]``
==========  ========================================================

The views agree with flat hold within 1.3 ps in both modes at both
corners (top-14: 1.6 ps), but top-15 is not signed off, so row H1 waits
for top-16.
