.. ==========================================================================
.. lane_3.rst : first routed partition and its first full sign-off run
.. ==========================================================================

============================================
lane-3: rdi_lane routed to GDS at 956d8af
============================================

The partition RTL after the removal of the marker flags of branches 1 to 4
(c5d615c) was taken from synthesis to GDS with the new clock-tree, routing,
fill and stream-out stages (956d8af, make lane-gds on 4 threads), and
``signoff run signoff/rdi_lane.toml`` ran on the result. This is the first
full sign-off report of the partition. The run was dirty, and it was kept to
learn every class of failure.

1. Clock trees
==============

The first tree, on the placed database of the earlier RTL, put each clock
behind an AO21x1 RVT gate that the select of ``rdi_clock_mux`` had been
mapped to::

     2    6.9  108.9   71.2   89.8 ^ _26469_/Y (AO21x1_ASAP7_75t_R)

The multiplexer and the clock gates now have synthesis views of their own
(``flow/common/rdi_clock_mux_asap7.v``, an AO22x2 SLVT cell, and ICGx2 SLVT
gates). Slow-corner insertion after the tree, on placement estimates, fell
as follows.

============  ==================  ==================
Clock         AO21x1 select       AO22x2 select
============  ==================  ==================
``clk_core``  200.5 to 266.2 ps   161.5 to 202.8 ps
``clk_lane``  234.5 to 310.8 ps   181.3 to 239.0 ps
============  ==================  ==================

After routing, sign-off reads the mean register arrival as 172 ps for
``clk_core`` and 191 ps for ``clk_lane`` at the slow corner, with 33 ps of
skew at the port registers.

2. Routing
==========

Global routing used 21.5% of the resources with no overflow. Detailed routing
converged from 8,878 violations in the first pass to none in 25 minutes.

3. Sign-off
===========

The verdict was SIGNOFF FAIL with 20 checks passed. The failures and their
causes follow.

===========  ===================================================  ==================================
Check        Figure                                               Cause and fix
===========  ===================================================  ==================================
routing,     10,562 router markers (Min_Area, Corner_Spacing)     The database and DEF were written
drc          in the signoff trace, 9,915 DRC violations           after extract_parasitics, which
                                                                  drops the router's patches. Both
                                                                  are now written before it
lvs          8 database wires missing from the GDS                the same dropped patches
electrical   31 pins over the 320 ps slew limit (worst 341 ps),   a 93-load net left by placement
             on one BUFx10 net                                    repair, now mended by the
                                                                  ECO stage with a slew margin
slack        hold in ``shift`` at FF -5.9 ps on 4 synchroniser    the flow sees ``func`` only; the
             inputs (``u_config.request_reg`` to                  ECO stage repairs hold in
             ``u_request_sync.meta_reg``)                         ``shift`` in a second round
gatesim      24 of 24 runs fail from all ones                     the bank slot assertion fired
                                                                  before reset; the checks now wait
                                                                  for the first reset
record       no runs/signoff.csv yet                              written with the final runs
===========  ===================================================  ==================================

The passing checks gave these figures: setup +123.0 ps (func, SS), hold
+5.4 ps (func, FF), static IR drop 0.55%, power 21.2 mW in the workload,
22,729 placed cells, utilization 58.9%, mutants 96.7% and 90%, line and
branch coverage 100%.

4. What the run did not settle
==============================

The views written from this database were read by a first top clock tree. With
the partition's own insertion now in the views, 3,200 lane inputs of the top
missed hold at the partition pins by about 100 ps, because the top has no
register on a lane clock to align its port budget to. Timing those inputs
against the partition pin instead moved the repair into the partition, where
it needed about 200 ps on each of 801 capture inputs and stopped at 4,751
buffers, so that change was withdrawn (9891e85) and the gap is open.
