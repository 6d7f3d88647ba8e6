.. ==========================================================================
.. r29_study.rst : lane west-input hold against the partition pin
.. ==========================================================================

===================================================
r29: capture clock and hold repair at the lane pins
===================================================

1. Question and method
======================

The top has no register on a lane clock, so the lane data reaches each
partition pin with ``clk_lane`` (review row R29). Timed against that pin, the
801 west inputs miss hold by the partition's own lane-tree insertion, and the
hold repair of the clock-tree stage stopped at its buffer limit. This record
measures four partition-side remedies: an early clock branch for the capture
registers, the HB delay cells in hold repair, a lower lane tree, and their
combinations.

Every trial is the partition clock-tree stage alone, run by hand on 4 threads
on a copy of ``build/rdi_lane/3_place.odb`` and its ``vars.tcl`` in
``build/r29``. The stage script was a copy of ``flow/lane/cts.tcl`` with a
switch for each remedy, kept there with the trial logs, and the constraints were ``flow/lane/flow_func.sdc`` followed by
the west inputs again without a reference pin::

    set_input_delay -clock clk_lane -max 430 $west_inputs
    set_input_delay -clock clk_lane -min 0   $west_inputs

Both runs named ``mean`` keep the flow's constraints, with the west inputs
counted from the registers' mean arrival. All figures are on placement
estimates with both corners loaded. Insertion is the latency of each
register's active edge, midway between early and late, as ``/opt/signoff/sdc.tcl``
measures it, and lane skew is the spread over all 3,079 lane registers.

2. Cause
========

The lane data leaves the top at the clock's own time, with a minimum input
delay of 0. At the capture registers the clock arrives 123.5 ps later at the
fast corner and 197.4 ps later at the slow one (run ``base``). Hold is checked
at both corners, and the slow corner binds::

    u_capture.capture_mdiff[305]_reg/D  hold  -212.7 ps  (slow, before repair)
    [INFO RSZ-0032] Inserted 4751 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Of that insertion, the port's driving cell and the wire to the multiplexer
take 13 ps (fast) to 26 ps (slow), and the multiplexer output is reached at
39 ps and 75 ps. The rest is the tree, and every picosecond of it has to be
matched by data delay on each of the 801 inputs.

3. Trials
=========

The following table gives the trials. The capture columns give the mean
insertion of the 801 capture registers and their spread, and hold cells are
those that the hold repair added. Setup WNS on the west inputs and on the
capture registers' next stage (register D pins) is at the slow corner after
repair; ``base`` stopped before its final reports, and its hold WNS is the
repair's own last figure. The worst setup of the whole partition after repair
was +27.3 ps in ``cells`` and +13.8 ps in ``final``, both on ``scan_en``
paths under the 700 ps maximum delay.

================  =====================  =============  =============  ===========  ==============  =========  ===========  ===========
Run               Remedy                 Capture slow   Capture fast   Lane skew    Hold cells      Hold WNS   West setup   Next stage
                                         (spread)       (spread)       slow/fast                                            setup
================  =====================  =============  =============  ===========  ==============  =========  ===========  ===========
``mean``          flow as it stands      197.4 (11.9)   123.5 (7.1)    18.2/14.7    2,482 buffers   +10.0      +279.1       +411.4
``meancells``     mean, HB cells         197.4 (11.9)   123.5 (7.1)    18.2/14.7    889 HB          +10.0      +228.2       +411.4
``base``          pin, none              197.4 (11.9)   123.5 (7.1)    18.2/14.7    4,751, limit    -144.4     --           --
``cells``         (2) HB cells           197.4 (11.9)   123.5 (7.1)    18.2/14.7    3,288 HB        +10.0      +40.0        +340.8
``branch``        (1) branch, 3 levels   165.4 (10.3)   97.7 (6.5)     71.3/45.1    4,749, limit    -117.1     +311.5       +441.2
``flat``          (1) branch, 2 levels   159.5 (13.6)   94.9 (14.7)    76.8/52.5    4,750, limit    -111.3     +322.9       +442.1
``westfixed``     (3) mux at the pin     192.7 (11.9)   123.4 (7.1)    18.2/14.2    4,752, limit    -139.4     +324.9       +411.4
``westnoins``     (3) no insertion       149.2 (10.6)   92.8 (8.0)     107.2/68.4   4,751, limit    -102.9     +331.6       +409.5
                  delay balancing
``bigcl``         (3) clusters of 40     205.0 (7.5)    128.2 (7.4)    20.2/17.5    4,713, limit    -161.2     +354.6       +404.6
``branchcells``   (1) 3 levels, (2)      165.4 (10.3)   97.7 (6.5)     71.3/45.1    3,104 HB        +10.0      +13.9        +318.8
``flatcells``     (1) 2 levels, (2)      159.5 (13.6)   94.9 (14.7)    76.8/52.5    3,049 HB        +9.9       +22.6        +342.8
``finalbuf``      (1) 3 levels, (3)      139.3 (10.3)   84.1 (6.5)     78.2/51.9    4,748, limit    -90.7      +298.1       +447.8
``all``           (1) 2 levels, (2),     133.8 (13.6)   81.6 (14.7)    83.5/59.2    2,903 HB        +9.9       +145.4       +336.2
                  (3)
``final``         (1) 3 levels, (2),     139.3 (10.3)   84.1 (6.5)     78.2/51.9    2,864 HB        +10.0      +146.7       +340.9
                  (3)
================  =====================  =============  =============  ===========  ==============  =========  ===========  ===========

``final`` ran ``flow/lane/capture_clock.tcl`` as committed and repeated to
the last digit the trial ``allmid``, which ran the same branch from a study
copy. The partition held about 23,700 cells before the hold repair. The
3,288 HB cells of ``cells`` added 8.5% to its cell area, the 2,864 of
``final`` 7.4%, and the 2,482 buffers of ``mean`` 4.6%.

4. Findings
===========

**Early branch (1).** The capture registers are taken off the multiplexer
net before the tree is built and hung back on it afterwards through placed
buffers: 41 leaves (BUFx8) of 20 registers in bands up the capture column,
four middle buffers (BUFx12f) and a BUFx16f root. A second
``clock_tree_synthesis -clk_nets`` for the branch alone stopped with CTS-0065,
and with the branch left on the net the tree builder would balance it against
the lane registers. The branch cuts capture insertion by 32 ps (slow) alone,
and by 58 ps with the multiplexer fixed beside the pin. The main tree rises
by up to 19 ps in the same runs, so lane skew goes from 18 ps to 71 to 84 ps
against its 80 ps target. The capture registers then launch early, which adds
35 to 42 ps of setup slack to their next stage before repair. It costs about
as much in hold: the worst hold from a capture register, a scan path into
``u_eb.entry[3][250]_reg/SI``, fell from +12.6 ps to -31.3 ps before repair in
``final``, and was repaired. With buffers alone the branch still stopped at
the limit.

**Delay cells (2).** With HB1xp67 to HB4xp67 (RVT) free for the hold repair
only, it closed every run, at 3,288 cells without a branch. The same cells cut
the flow's existing repair from 2,482 buffers to 889, so the west inputs at
the pin cost about 2,400 cells a partition. The price is west-input setup.
The delay that mends hold, 137 ps short at the fast corner and 213 ps at the
slow one, took 524 ps of setup slack at the slow corner, and the west inputs
kept only +40.0 ps.

**Lower tree (3).** Nothing in the tree builder lowers the whole lane tree
within the skew target. The builder moves the multiplexer to about 32 um
from the pin, whatever its start; fixed beside the pin it saved 4.7 ps
(slow). Without insertion delay balancing the capture registers came 48 ps
earlier, but the latest lane registers came 42 ps later, and lane skew rose
to 107.2 ps. Clusters of 40 made the tree 8 ps later. Fixing the multiplexer does pay with the
branch, because the branch root then lies beside it.

**Combination.** ``final`` needs 13% fewer delay cells than ``cells`` and
keeps +146.7 ps on the west inputs, but it leaves 1.8 ps of the lane skew
target on placement estimates. Its capture registers sit 46 ps from the mean
of all lane registers (139.3 against 185.6 ps, slow). Read again from its
database, the registers on lane port paths average 139.4 ps at the slow
corner, but ``scan_out[1]`` leaves from ``u_eb.wptr_gray[0]_reg`` on the main
tree at 206.0 ps. That is 66.6 ps from the mean, against the 47 ps that
sign-off allows (``doc/plan.rst``, section 2.5); at the fast corner it is
44.2 ps.

5. Recommendation
=================

The partition can hold its west inputs against the pin with the HB delay
cells in its hold repair (run ``cells``): hold +10.0 ps, setup +27.3 ps, the
lane tree unchanged, and 3,288 delay cells. The early branch saves a further
424 cells only at the edge of the lane skew target and outside the sign-off
port-register window, so ``flow/lane/capture_clock.tcl`` is not sourced yet.
It can be weighed again once the lane scan chains end on capture registers,
if the routed lane skew leaves more room than 1.8 ps.

Taking the recommendation needs these changes.

- ``flow/lane/cts.tcl``: around its ``repair_timing -hold``, run
  ``unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}``
  before and ``set_dont_use`` on the same cells after. The hold repairs of
  ``flow/common/global_route.tcl`` and ``flow/common/eco.tcl`` serve the top
  as well, and need the same step under a lane setting.
- ``constraints/rdi_lane_func.sdc``: the west inputs take
  ``-clock clk_lane`` with no ``{*}$lane_clock`` reference pin, at 430 ps
  maximum and 0 minimum, with a comment giving the reason (the data reaches
  the pin with the lane clock).
- ``signoff/rdi_lane.toml``: ``against = "pin"`` on the ``lane*`` entry of
  ``func``.
- ``doc/constraints.rst``: the west-input paragraph and the port table
  count from the pin again.

The branch, if taken later, is ``source flow/lane/capture_clock.tcl`` just
before ``clock_tree_synthesis`` in ``flow/lane/cts.tcl`` and
``attach_capture_clock`` just after it. The branch was not taken, and
release 1.1 removed the unused script (commit 28a2074), which stays in the
repository's history.

6. What failed or was not checked
=================================

Every run timed against the pin without the delay cells stopped at the buffer
limit (RSZ-0060). Moving the multiplexer without fixing it (run ``west``)
changed nothing, since the tree builder moved it back. Several trial scripts were edited while other trials
ran, and OpenROAD reads a script as it goes, so ``branchcells``, ``mean`` and
``meancells`` stopped with a Tcl error after their figures were written.

No trial was routed, extracted or signed off. In particular the +40.0 ps of
west-input setup in ``cells``, the 78.2 ps of lane skew in ``final``, the
slew of the HB cells and the hold of the top at the partition pins with the
new views were not checked, and the shift mode was not timed.
