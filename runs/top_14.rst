.. ==========================================================================
.. top_14.rst : the top with fixed drivers at the partition control inputs
.. ==========================================================================

===================================================================
top-14: rdi_top with fixed drivers at the partition control inputs
===================================================================

The top was rebuilt from synthesis with ``make lane-views top-gds`` in a
work tree of 1138ecc (branch ``pin-drivers``, merged into main at bfcd629),
8 threads, on lane-11's routed partition (``runs/lane_11.rst``), with a
fixed BUFx4_ASAP7_75t_R beside each of 29 control inputs of each partition
(``flow/top/pin_drivers.tcl``) and views written at the committed
transitions: top-13's measured figures, with the driven inputs' rows from
``make view-slews-driven`` on lane-11 (085e92f). It answers the two misses
of top-13 (``runs/top_13.rst``, section 3). A first try stopped in the
placement repair (RSZ-3006), because the drivers were dont_touch and
repair could not buffer ``test_mode``'s net into them; since 1138ecc only
each driver's net to its pin is dont_touch.

1. Build
========

==========================  ====================  ====================
Stage                       top-13                top-14
==========================  ====================  ====================
Pin drivers                 --                    116, at most 2.58 um
                                                  from their pins
Tree stage, hold buffers    4,138                 3,875
After routing, worst hold   -10.7 ps              +4.3 ps
at u_lane0's scan inputs    (scan_in[1])          (scan_in[0])
First ECO round             7 endpoints,          3 endpoints,
                            10 buffers            3 buffers
Shift round                 80 and 3 endpoints,   80 and 3 endpoints,
                            112 and 3 buffers     48 and 3 buffers
Closing round               25 endpoints,         10 endpoints,
                            25 buffers            10 buffers
==========================  ====================  ====================

Routing took 2,782 s, the three ECO rounds 2,067, 1,821 and 1,731 s, and
the routing repair stage found nothing to repair. The flow's last report
read setup +21.7 ps and hold +10.2 ps. The final report (FLW-0224) lists all 116 drivers still as
BUFx4_ASAP7_75t_R, so no later sizing changed one.

2. Sign-off
===========

``signoff run signoff/rdi_top.toml -j 10 --record`` ended ``SIGNOFF FAIL
rdi_top (not signed off): 27 passed; failed: electrical; not applicable:
lock, frozen, antenna, rebuilt, faults, record``, with setup +21.7 ps (func
SS), hold +10.2 ps (func FF) and +4.1 ps (shift FF), clock slew 57.4 ps,
28,453 placed cells, 4,593.7 um2, 541,121 um of wire, 209.97 mW and 1.17%
static drop. Its failing check::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 4 pins over; worst u_lane2/test_mode 0.07486 ns (at most 0.04), u_lane0/test_mode 0.07464 ns (at most 0.04)

The partition's ``test_mode`` input has the largest load of its control
inputs, and one BUFx4 drives it with 75 ps at SS against the partition's
40 ps transition budget; with the driver's net dont_touch, repair could
not mend it. ``test_mode`` is held constant in both modes, so it has no
arc for the views to agree on, and since 94599da it keeps the top's own
drivers (28 drivers a partition). Every other check passed, among them slack
(42 of 42), equivalence, LVS, DRC, routing, IR and the gate-level benches. top-14 is therefore not a release
candidate.

3. The views against flat timing (review row H1)
================================================

``make view-flat-hold`` on top-14's sign-off run, with the views that it
was built and signed off on:

==========  ========================================================
Mode,       Result
corner
==========  ========================================================
func SS     PASS, 82 pins; 1.6 ps at ``u_lane0/pack_word[404]``
func FF     PASS, 647 pins; 1.3 ps at ``u_lane0/pack_word[34]``
shift SS    PASS, 29 pins; 1.5 ps at ``u_lane0/pack_word[368]``
shift FF    PASS, 29 pins; 0.7 ps at ``u_lane3/pack_word[105]``
==========  ========================================================

The largest difference fell from 3.5 to 1.6 ps. ``pack_word[105]``, 3.5 ps
apart on top-13, is 0.7 ps apart (shift FF) and no longer the worst at func
FF, and ``scan_en`` left the compared pins. ``make view-slews`` on top-14
measured the driven inputs within 0.7 ps of what ``make view-slews-driven``
gave at SS (median 0.4 ps) and within 0.9 ps at FF (median 0.2 ps), and
their spread over the four partitions at most 1.8 ps at SS, where top-13's
control inputs spread by up to 20 ps. Views written at top-14's own measured
transitions agree as well (``make view-flat-hold`` with
``VIEW_FLAT_LANE_VIEWS``): 1.4, 1.3, 1.9 and 0.9 ps at func SS, func FF,
shift SS and shift FF.

The driven inputs now take their transition from the driver, so the
committed table holds for the next build at those pins, and the next top
(top-15, with ``test_mode`` left out) is built on it unchanged but for
``test_mode``'s own rows.
