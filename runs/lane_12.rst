.. ==========================================================================
.. lane_12.rst : the partition rebuilt for the deskew repair
.. ==========================================================================

=====================================================
lane-12: rdi_lane rebuilt for the deskew repair
=====================================================

lane-12 is the partition of main's flow rebuilt from synthesis with ``make
lane-gds lane-views`` (7 threads) in a clean clone of 5e64e0b, after the
build folders of earlier sessions were lost with the machine. The RTL
commit 4533bd5 changes only deskew control and the package constants that
it alone uses, so the partition netlist of 4533bd5, synthesized separately,
is equal byte for byte to lane-12's (``1_synth.v`` and the register list),
and the top of 4533bd5 (top-18) was built on lane-12's layout and views.

1. Build
========

The following table gives each stage's time.

==================  ==========
Stage               Time
==================  ==========
Synthesis           34 s
Floorplan to scan   47 s
Global placement    114 s
Placement           62 s
Clock tree          79 s
Global route        211 s
Detailed route      1,620 s
ECO round, func     809 s
ECO round, shift    650 s
Routing repair      16 s
Finish              38 s
==================  ==========

2. Sign-off
===========

The partition's bench is the top's testbench, so its sign-off ran again on
the testbench of 63f8391 and the RTL of 4533bd5:
``signoff run signoff/rdi_lane.toml -j 6 --record``, in a work tree with no
``../shared`` (lock N/A), gave::

    SIGNOFF PASS rdi_lane: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record

Every layout figure equals lane-11's record in ``runs/signoff.csv``: setup
+13.2 ps, hold +7.3 ps, cell area 4,066.4 um2, 122,650 um of wire, 19,218
synthesized cells. The bench figures moved with the repaired deskew control
(steady output from 1,783.7 ns instead of 2,023.6 ns, 4,644 cycles instead
of 4,899), and the power with the bench's activity, 21.48 mW against
21.57 mW.
