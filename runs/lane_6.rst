.. ==========================================================================
.. lane_6.rst : two trials of the partition's west-input reference
.. ==========================================================================

==================================================================
lane-6 and lane-7: where the partition's west budget counts from
==================================================================

1. Question
===========

Flat timing of top-6 with lane-5 failed setup at 3,200 west inputs by up to
167.4 ps (``top_6.rst``, section 5). Lane-5 counts both sides of its west
budget (430 ps) from the ``clk_lane`` pin, as the top's sign-off sees the
partition, while the specification and flat timing count it from the
registers' mean arrival, 192.5 ps later at SS on lane-5's extraction. Its
hold repair then put up to four ``HB4xp67`` cells on an input (612 ps at SS
on the falling edge), which the pin reference allowed and the register
reference does not.

The trial kept the minimum delay at the pin, for the top's view, and counted
the maximum from the registers' mean, so that the partition would meet both
references at once. OpenSTA keeps one reference pin for both sides of an
input delay, so the maximum was written as a figure at the pin, 430 ps plus
``mean_clock_arrival clk_lane``, set again after each change of parasitics.

2. First trial: maximum from the registers, minimum from the pin
================================================================

A worktree of a18f92b with that change in ``constraints/rdi_lane_func.sdc``
(and the flow's calls to set it again) ran ``make lane-gds lane-views`` on
4 threads from an empty build. The change was not committed.

The window it leaves is too narrow for delay cells. At SS the data may take
at most about 430 ps from the pin to the capture register, and at FF it
must take at least about 128 ps, while the HB cells' falling edge at SS is
2.7 to 3.0 times their rising edge at FF. The run's figures::

    tree stage, hold repair with HB cells freed:
      890 endpoints, -212.7 ps -> -22.3 ps, 2,491 hold buffers, RSZ-0064
      slack after the stage: setup +5.5 ps, hold -18.8 ps (total -3,018.4 ps)
      (lane-5: +27.3 ps, +10.0 ps, 3,288 hold buffers)
    global route, before repair: setup -118.0 ps, hold -26.1 ps
      setup repair: -118.0 ps -> -1.2 ps, RSZ-0062
      hold repair: 834 endpoints, -35.0 ps -> -5.0 ps, 1,013 buffers, RSZ-0064
      detailed placement: 9,887 um moved in all, HPWL +15%
      [ERROR GRT-0232] Routing congestion too high.   (3,773 s)

This run could not route the partition with that reference. It stopped at
global routing and wrote no database that was kept.

3. Second trial: one reference, the registers' mean
===================================================

A second worktree run (lane-7, not committed) counted both sides of the
partition's west budget from its registers' mean again, as lane-4 had it,
and the top counted its west inputs from the partition's ``clk_lane`` pin
plus the view's insertion behind it (the mean of its minimum and maximum
clock tree paths, 171.5 ps at SS and 113.4 ps at FF from lane-5's views).
The partition needed 889 hold buffers at the tree stage, where lane-5 needed
3,288, and read setup +27.3 ps and hold +10.0 ps after it, and +2.4 ps and
+9.8 ps after global routing with 35 more.

``signoff run --only sdc,constrained`` on top-7's layout with that top
constraint refused it::

    FAIL  sdc          27 of 28 items passed, 1624 s
            fail input_delay/func: lane0_hard[0], lane0_hard[100], lane0_hard[101] and 3201 more: [0.1715, 0.5475] ns against the mean clock arrival at SS (min at most 0, max at least 0.376)

Sign-off counts the top's port budgets from the mean over the top's own
registers, and for a lane clock, which reaches no register of the top, from
the clock itself. A minimum delay above 0 against that point is outside the
specification's budget as sign-off reads it, so the top must hold its west
inputs from the clock at the port, and the partition must make up its own
tree behind its pin, as lane-5 does. Lane-7 was stopped in its functional
ECO round.

4. Outcome
==========

Both levels keep lane-5's reference: the budget counts from the clock at
the partition pin, and the partition holds its tree's insertion there. The
top's constraints now name that reference (``-clock clk_lane<l>``, which is
what ``at_mean_arrival`` gives at the top), so that flat timing, which sees
the partition's registers, reads the budget from the same point. On top-7's
sign-off netlists with lane-5 the flat functional check at SS then passed
with setup +49.5 ps, where it had read -167.4 ps (``top_8.rst``).
