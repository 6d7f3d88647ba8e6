.. ==========================================================================
.. top_12.rst : the top with the clock trunk under the spacing rule
.. ==========================================================================

====================================================================
top-12: rdi_top with the clock trunk under the spacing rule
====================================================================

The top was rebuilt from synthesis with ``make lane-views top-gds`` in a
work tree of 461e759 (8 threads), on lane-9's routed partition
(``runs/lane_9.rst``) and on views that the writer of eaf361e drew at the
transitions measured on top-10. It is the first top built with the
partition's transition budget and with the clock trunk nets under the
tree's spacing rule (``runs/top_11.rst``, section 4). It was signed off,
its transitions were measured again, and the views written at them were
compared with flat hold (review row H1).

1. Build
========

The tree stage gave the 58 trunk nets the rule ``CTS_NDR_0`` (FLW-0181).
The following table gives the hold repair of each stage from the logs.

==========================  ====================  ====================
Stage                       top-11                top-12
==========================  ====================  ====================
Tree stage, hold buffers    3,576                 3,576
First ECO round             stopped (RSZ-0060),   5 endpoints,
                            1,352 endpoints       7 buffers
Shift round                 --                    81 and 3 endpoints,
                                                  56 and 3 buffers
Closing round               --                    20 endpoints,
                                                  20 buffers
==========================  ====================  ====================

Routing took 2,504 s, the three ECO rounds 1,971, 1,873 and 1,810 s, and
the build about 2 h 37 min of its own (it was cut once at the tree stage,
and ``make`` went on from the placed database). The flow's last report read
setup +19.2 ps and hold +10.1 ps.

2. Sign-off
===========

``signoff run signoff/rdi_top.toml -j 12 --record`` (37 minutes, in a work
tree with no ``../shared``, so the lock check had nothing to compare and
said N/A) gave::

    SIGNOFF PASS rdi_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

=====================================  ==========  ==========
Figure (sign-off)                      top-10      top-12
=====================================  ==========  ==========
Setup, func SS                         +36.3 ps    +19.2 ps
Setup, shift SS                        +459.6 ps   +314.2 ps
Hold, func FF                          +9.5 ps     +10.1 ps
Hold, shift FF                         +9.3 ps     +4.8 ps
Clock skew (sign-off's figure)         108.2 ps    119.8 ps
Placed cells                           26,715      28,178
Cell area                              4,442.8     4,573.8 um2
Wire length                            532,506 um  541,412 um
Power                                  208.45 mW   209.46 mW
Static drop                            1.17%       1.17%
=====================================  ==========  ==========

Of the 1,463 more cells, 873 are the tree stage's additional hold buffers. The project's own checks (``make project-checks``) were not run on
top-12.

3. The views against flat timing (review row H1)
================================================

``make view-flat-hold`` was run twice on top-12's sign-off: with the views
that sign-off read (transitions of top-10), and with views of lane-9
written by the same writer at top-12's own transitions, which
``make view-slews`` measured from top-12's sign-off
(``constraints/rdi_view_transitions.tsv`` of f0be85b). The check compares
the pins within 20 ps of the worst through the views or flat, with a
tolerance of 3 ps.

==========  =======================================  ===========================================
Mode,       Views that sign-off read (top-10's       Views at top-12's transitions
corner      transitions)
==========  =======================================  ===========================================
func SS     FAIL, 3 of 33 pins beyond 3 ps; view     PASS, 20 pins; 0.9 ps at
            kinder by 25.3 ps at                     ``u_lane0/pack_word[274]``
            ``u_lane0/scan_in[0]``
func FF     FAIL, 3 of 926; view kinder by 20.9 ps   PASS, 66 pins; 1.4 ps at
            at ``u_lane0/scan_in[0]``, flat kinder   ``u_lane1/pack_word[308]``
            by 3.2 ps at ``u_lane1/pack_word[105]``
shift SS    FAIL, 3 of 21; view kinder by 30.8 ps    PASS, 21 pins; 1.8 ps at
            at ``u_lane0/scan_in[2]``                ``u_lane3/pack_word[38]``
shift FF    FAIL, 4 of 272; view kinder by 22.2 ps   PASS, 64 pins; 1.7 ps at
            at ``u_lane0/scan_in[2]``                ``u_lane3/pack_word[92]``
==========  =======================================  ===========================================

Excerpt, func FF with the views at top-12's transitions::

    Pin                            View ps   Flat ps   Diff ps Kinder Result
    u_lane1/pack_word[308]            14.2      15.6      -1.4 flat   pass
    u_lane1/pack_word[154]            14.0      15.4      -1.3 flat   pass
    u_lane0/scan_in[0]                -3.8      -3.8      -0.0 flat   pass
    PASS 66 pins compared, largest difference 1.4 ps at u_lane1/pack_word[308]

The budget did what it was for: the partitions' scan and configuration
pins, which saw up to 209 ps at SS on top-10 and spread by up to 298 ps
over the four partitions, saw at most 42.2 ps (``scan_in[1]``) with a
spread of at most 20.1 ps on top-12 (``doc/integration.rst``, section 1.5).
The views written at top-10's transitions were therefore far from top-12's
at those pins, which is why the first column fails, and the views at
top-12's own transitions agree with flat within 1.8 ps everywhere the check
looks.

Two findings stand. First, with the views at its own transitions top-12
has a hold miss: ``scan_in[0]`` into ``u_lane0`` reads -3.8 ps at func FF,
flat and through the views alike, where the views that sign-off read gave
+17.2 ps. top-12 therefore passed sign-off on views that were kinder than
its own layout at that pin, and it is not a candidate for release. Second,
the output ``pack_word[105]`` of each partition reads about 3.2 to 3.7 ps
more pessimistic through the views than flat at FF (top-10 and top-12).
It lay outside the check's 20 ps window on top-12 and may fall inside it
on a top whose worst pin reads higher. Its buffer sits 15.7 um from the pin on
lane-9, with 581 ohm of M3 between them inside the partition, and the view
drives the pin from a table of lumped load (``runs/lane_10.rst``).

4. Next steps
=============

- top-13: the top rebuilt on views at top-12's transitions, so that its
  ECO rounds see the ``scan_in[0]`` miss, then signed off and checked with
  ``make view-flat-hold`` on its own views.
- The partition's output buffers beside their pins (``runs/lane_10.rst``),
  for ``pack_word[105]`` and the like.
- Release 1.1 from a clean checkout once a top passes ``make
  view-flat-hold`` on the views it was built on.
