.. ==========================================================================
.. top_8.rst : the top signed off, with a 10 ps hold margin in shift
.. ==========================================================================

=============================================
top-8: rdi_top to SIGNOFF PASS
=============================================

Top-8 is top-7 (``top_7.rst``) with the shift round's hold margin raised
from 5 to 10 ps, because the closing round's routing had moved one repaired
shift path by 5.3 ps. It reran ``make top-gds`` on 8 threads from the shift
round on, on top-6's functional round (c2e0dcf, lane-5 views), with the flow
of 8c0be2a. Its sign-off read the top's functional constraints with the west
inputs' reference written out (``-clock clk_lane<l>``, committed with this
record), which at the top is what ``at_mean_arrival`` gives, so the
constraints as sign-off resolved them are the same.

1. ECO rounds and outputs
=========================

==============================  ===============  ===============
Figure                          shift round      closing round
==============================  ===============  ===============
Slew repair                     48 buffers       2 buffers
Hold buffers                    199 + 28         none
Cells resized                   --               12
Nets rewired                    528              8
DRT-1231 stops                  0                0
Router markers at the end       0                0
Stage time                      2,512 s          1,880 s
==============================  ===============  ===============

The closing round found ``scan_out[13]`` at -37.2 ps on the shift round's
extraction again, and its resizing stopped at -19.4 ps there (RSZ-0062);
sign-off reads that path at +27.3 ps. The output stage took 81 s.

2. Sign-off
===========

``signoff/pending`` was emptied, since every row's miss had been met on
top-7 or here (a first run with the rows in place failed only on them), and
``signoff run signoff/rdi_top.toml --record`` then ended::

    PASS  slack        42 of 42 items passed, 969 s
    PASS  clocks       13 of 13 items passed, 2410 s
    PASS  sdc          28 of 28 items passed, 2419 s
    PASS  drc          3 of 3 items passed, 2475 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS rdi_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The levels check read lane-5's release run, so both levels are signed off.
The following table gives the main figures.

=============================  ===================  ===================  ===================
Figure                         top-6                top-7                top-8
=============================  ===================  ===================  ===================
Setup, func, SS                -14.5 ps             +19.1 ps             +27.3 ps
Hold, func, FF                 +5.7 ps              +4.3 ps              +5.7 ps
Setup, shift, SS               +487.4 ps            +434.8 ps            +365.8 ps
Hold, shift, FF                -4.6 ps              -0.3 ps              +3.9 ps
Clock slew at TT, worst pin    109.0 ps             56.6 ps              56.6 ps (60)
Static IR drop, VDD and VSS    1.98%, 1.87%         1.98%, 1.87%         1.98%, 1.87%
Router markers, DRC            0, 0                 0, 0                 0, 0
Placed cells                   --                   26,877               26,939
Cell area                      4,437.7 um2          4,440.4 um2          4,444.9 um2
Power at TT                    213.2 mW             213.2 mW             213.2 mW
=============================  ===================  ===================  ===================

Correction (``top_9.rst``, section 2): the row "Setup, shift, SS" gives
the recovery item ``recovery/shift/SS``, not the setup item.

The worst paths: setup ``u_lane3/scan_out[1]`` to ``scan_out[13]`` in
``func``; hold in ``func`` ``u_lane1/pack_word[382]`` into
``u_lines1.u_bank1.u_ram/wd_in[174]``; hold in ``shift``
``frame_phase[3]_reg`` into ``u_lane1/frame_phase[1]``; clock slew at
``u_lines3.u_line0.slice[17]_reg/CLK``. Mutants 27 of 30 (18 of 20
control), gate-level simulation 24 of 24, coverage 5 of 5 items. The bank
timing rests on the kit's typical-only SRAM model, so every top timing
figure is an estimate.

The latency check on the final gate-level logs of this run
(``scripts/latency.py --all build/signoff/rdi_top/gatesim/final/run.*.log``,
48 logs) gave ``LATENCY PASS: every fixed part is 12``.

3. Project checks
=================

``make -k -j 4 CHECK_SOURCE=signoff project-checks`` on the sign-off
netlists and SPEF of top-8 and lane-5 gave::

    PASS clock_report func slow: clk_core 477.8/80.6 ps, clk_lane0 228.4/20.0 ps, ... east outputs +-27.3 ps, capture 0 +-6.8 ps, ...
    PASS clock_report func fast: clk_core 330.1/51.3 ps, clk_lane0 143.9/17.0 ps, ... east outputs +-21.6 ps, capture 0 +-4.7 ps, ...
    PASS gray_bus func slow (4 buses, worst delay -18.8 ps, skew 50.4 ps)
    PASS gray_bus func fast (4 buses, worst delay -66.3 ps, skew 21.7 ps)
    PASS flat_timing func slow: setup worst 19.0 ps, total 0.0 ps, 0 violators; hold worst 38.3 ps, total 0.0 ps, 0 violators
    FAIL flat_timing func fast: setup worst 167.2 ps, total 0.0 ps, 0 violators; hold worst -0.9 ps, total -0.9 ps, 1 violators
    PASS flat_timing shift slow: setup worst 358.5 ps, total 0.0 ps, 0 violators; hold worst 38.3 ps, total 0.0 ps, 0 violators
    FAIL flat_timing shift fast: setup worst 477.3 ps, total 0.0 ps, 0 violators; hold worst -11.3 ps, total -72.4 ps, 14 violators
    PASS cell_mix: SLVT 11581 of 130959 cells, 8.8% (limit 28%)
    PASS bank_read_check: 12 banks, 0 of 2592 read bits wrong

``make -k -j 4 CHECK_SOURCE=signoff project-checks-fails`` on the same inputs
failed each check on its bad input as it must, the new case of a port
reference file with an unreadable line among them::

    FAIL flat_timing func slow: unparsed line in tests/cases/flat_timing_bad_reference.sdc: set_output_delay 470ps ...
    PASS flat_timing_fails_references: the check failed as it must

Two changes since top-6 stand behind the flat figures. The top's constraints
write out the west inputs' reference (``-clock clk_lane<l>``), which is what
sign-off's ``at_mean_arrival`` gives at the top, where no register is on a
lane clock; flat, the same call had found the partition's capture registers,
192 ps later at SS, and the west inputs read -167.4 ps (``lane_6.rst`` gives
the two trials that ruled out the other references). And from a sign-off
run, the flat check now sets the output delays as the top's sign-off
resolved them (``timing/MODE/CORNER/effective.sdc``), since flat
``at_mean_arrival`` averages over the partitions' registers too; on top-7
this took ``shift`` at FF from -47.5 ps on 435 paths (``reg_rdata``,
``reg_ack`` and the east outputs) to -12.0 ps on 28.

The misses that remain are real flat paths at partition pins, which the
partition's view reads kinder than the flat netlists:

- ``func`` at FF, -0.9 ps: ``u_lane1/u_packer.pack_word[382]_reg`` into
  ``u_lines1.u_bank1.u_ram/wd_in[174]``, read +5.7 ps by sign-off.
- ``shift`` at FF, -11.3 ps on 14 paths from ``frame_phase[3]_reg`` and
  ``frame_phase[1]_reg`` into the packers of ``u_lane1`` and ``u_lane0``,
  read +3.9 ps by sign-off at ``u_lane1/frame_phase[1]``. The top's tree
  brings ``clk_scan`` to the partition pin with 83.5 ps of slew, and the
  last wire with the partition's input buffer on that pin (``input13``,
  ``BUFx2_ASAP7_75t_L``) takes 58.3 ps flat; the capture flop's clock then
  arrives 144 ps after the pin, and the path needs about 15 ps more than the
  view's hold arc of 67.6 ps allows.

The partition's views (``build/rdi_lane/views``) hold scalar constraint
arcs, written from an SDC without driving cells and so at zero input slew:
the fast view gives ``frame_phase[1]`` a hold of 61.6 ps (rise) and 67.6 ps
(fall) against ``clk_scan``, and ``clk_scan`` a minimum clock tree path of
118.7 ps, whatever the slew at the pin. Both misses call for another layout
run: a stronger drive at each partition clock pin, views written with the
top's slews at the pins (``set_input_transition``), or more hold margin on
the paths at the partition pins in the ECO rounds.

A trial view of the fast corner, written from lane-5's routed database by
``flow/lane/views.tcl`` with ``set_input_transition 80`` on the three clock
pins added to ``constraints/rdi_lane_views.sdc`` (in a scratch folder, not
committed), gave ``frame_phase[1]`` a hold of 68.9 ps and 74.9 ps and
``clk_scan`` a minimum clock tree path of 126.1 ps, 7.3 ps and 7.4 ps more
than the views as built. The pin slew thus accounts for about half of the
15 ps by which flat timing reads these paths worse; the rest lies in the
data side and the wire ahead of the pin, which a scalar view does not
follow either.

On the final database in ``shift`` at FF, with the flow's extraction, a hold
uncertainty of 23 ps in place of 8 ps on the partitions' ``clk_scan`` and
``clk_core`` pins (``set_clock_uncertainty -hold 23`` on those pins) reads
``u_lane1/frame_phase[1]`` at -11.1 ps, within 0.2 ps of flat timing, and
leaves 2 endpoints under 0 and 18 under 10 ps. A shift round with that
margin at the partition pins is the cheapest next fix; the functional miss
(-0.9 ps flat, +5.7 ps through the view) is a path launched inside the
partition, which a 10 ps margin in the functional rounds would cover.

4. Scan flush
=============

``make scan-flush-top`` with ``SCAN_TOP_NETLIST`` naming top-8's final
netlist (a copy of ``build/rdi_top/final/rdi_top.v``) and
``SCAN_LANE_NETLIST`` the routed partition's (``build/rdi_lane/final/rdi_lane.v``)
shifted every chain as listed::

    compile 17.5 s, simulation 2448.7 s, total 2471.6 s
    PASS: 20 of 20 chains flush as listed
