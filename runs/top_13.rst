.. ==========================================================================
.. top_13.rst : the top on the views at top-12's transitions
.. ==========================================================================

==========================================================
top-13: rdi_top on the views at top-12's own transitions
==========================================================

The top was rebuilt from synthesis with ``make lane-views top-gds`` in a
work tree of eadbf4e with the transitions table of f0be85b (measured on
top-12) and the routing repair stage of a9dc2be, which is the flow of
ef8cd9c, on lane-9's routed partition at 8 threads. It is the first top
built on the views that review row H1 asks for: those written at the
transitions that the routed top delivers. The build was cut once at the
shift round and ``make`` went on from the first ECO round's database.
It was signed off with ``--record`` and checked with ``make
view-flat-hold`` on its own sign-off views, and ``make view-slews``
measured its transitions.

1. Build
========

==========================  ====================  ====================
Stage                       top-12                top-13
==========================  ====================  ====================
Tree stage, hold buffers    3,576                 4,138
First ECO round             5 endpoints,          7 endpoints,
                            7 buffers             10 buffers
Shift round                 81 and 3 endpoints,   80 and 3 endpoints,
                            56 and 3 buffers      112 and 3 buffers
Closing round               20 endpoints,         25 endpoints,
                            20 buffers            25 buffers
Routing repair stage        --                    0 nets (clean)
==========================  ====================  ====================

Before the first ECO round the flow read ``u_lane0/scan_in[1]`` at -10.7
ps and ``scan_in[0]`` at -6.1 ps (func FF), the miss that top-12's own
views hid; the shift round repaired both. Routing took 2,576 s and the
three ECO rounds 2,221, 2,203 and 1,863 s. The flow's last report read
setup +37.8 ps and hold +9.9 ps.

2. Sign-off
===========

``signoff run signoff/rdi_top.toml -j 8 --record`` (51 minutes, beside
another build, in a work tree with no ``../shared``) gave::

    SIGNOFF PASS rdi_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

=====================================  ==========  ==========
Figure (sign-off)                      top-12      top-13
=====================================  ==========  ==========
Setup, func SS                         +19.2 ps    +42.6 ps
Setup, shift SS                        +314.2 ps   +333.6 ps
Hold, func FF                          +10.1 ps    +9.9 ps
Hold, shift FF                         +4.8 ps     +5.2 ps
Clock skew (sign-off's figure)         119.8 ps    121.0 ps
Clock slew                             55.7 ps     59.1 ps
Placed cells                           28,178      28,778
Cell area                              4,573.8     4,622.1 um2
Wire length                            541,412 um  541,910 um
Power                                  209.46 mW   209.83 mW
Static drop                            1.17%       1.17%
=====================================  ==========  ==========

3. The views against flat timing (review row H1)
================================================

``make view-flat-hold`` on top-13's sign-off, with the views that it was
built and signed off on:

==========  ========================================================
Mode,       Result
corner
==========  ========================================================
func SS     PASS, 82 pins; 2.1 ps at ``u_lane0/pack_word[308]``
func FF     FAIL, 893 pins, 1 beyond 3 ps: flat kinder by 3.5 ps at
            ``u_lane0/pack_word[105]`` (view 25.6, flat 29.1 ps)
shift SS    FAIL, 21 pins, 1 beyond 3 ps: view kinder by 3.2 ps at
            ``u_lane0/scan_en`` (view 76.2, flat 73.0 ps)
shift FF    PASS, 61 pins; 2.0 ps at ``u_lane0/scan_en``
==========  ========================================================

Excerpt, shift SS::

    Pin                            View ps   Flat ps   Diff ps Kinder Result
    u_lane0/scan_en                   76.2      73.0       3.2 view   FAIL
    u_lane2/frame_phase[1]            90.3      88.2       2.0 view   pass
    u_lane2/pack_word[196]            98.6     100.6      -2.0 flat   pass

Both misses have a cause that the views cannot remove.

- ``pack_word[105]`` is the output with the most partition wire between
  its port buffer and its pin on lane-9 (581 ohm of M3, ``runs/top_12.rst``
  section 3). The view drives the pin from a table of lumped load, so the
  view reads that output's hold more pessimistic than flat. The cure is in
  the partition: lane-11 (``runs/lane_11.rst``) fixes each output buffer
  beside its pin.
- ``scan_en`` reaches each partition through a different last driver and
  wire of the top's own repair. At SS its transition at the four
  partitions' pins spread by 15.2 ps (rise) on top-13, while the view is
  written at their mean (20.9 ps). ``u_lane0`` sees the fastest edge, so
  its path to the ``SE`` pins is faster than the view assumes and the
  view reads hold kinder. The same holds, less, for ``frame_phase[1]``
  (2.0 ps). One view serves all four placements, so the cure is at the
  top: each partition control input gets a fixed driver of its own beside
  the pin, alike for the four partitions (``flow/top/pin_drivers.tcl``,
  top-14).

``make view-slews`` on top-13 changed the table by a median of 0.2 ps;
the largest changes (up to 10 ps) are at west inputs whose last driver
the ECO rounds changed (``lane_mdiff[173]``, ``frame_phase[0]``).

top-13 therefore signs off but does not pass ``make view-flat-hold``, and
is not a release candidate. Release 1.1 was started from a clean clone of
ef8cd9c beside it and stopped in its top build once these results were
read, since it rebuilds the same top (its partition equalled lane-9 byte
for byte, views included).
