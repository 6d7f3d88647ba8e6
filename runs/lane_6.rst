.. ==========================================================================
.. lane_6.rst : trial of a split west-input reference in the partition
.. ==========================================================================

=====================================================================
lane-6: west inputs, maximum from the registers, minimum from the pin
=====================================================================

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

2. Method
=========

A worktree of a18f92b with that change in ``constraints/rdi_lane_func.sdc``
(and the flow's calls to set it again) ran ``make lane-gds lane-views`` on
4 threads from an empty build. The change was not committed.

3. Result
=========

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

The partition with this reference cannot be routed. The run stopped at
global routing and wrote no database that was kept.

4. Next
=======

The reference is to be one for both levels, the registers' mean, as lane-4
had it inside the partition. The top then counts its west inputs from the
partition's ``clk_lane`` pin plus the view's own insertion (the mean of its
minimum and maximum clock tree paths), which is where flat timing finds the
registers. No delay cells are then needed in the partition, and the top
holds its inputs against the registers' mean, as flat timing does.
