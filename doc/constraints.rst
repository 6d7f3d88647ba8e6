.. ==========================================================================
.. constraints.rst : timing constraints and sign-off set-up
.. ==========================================================================

==================================
Purleywood-RDI timing constraints
==================================

1. Clocks and modes
===================

Both levels are timed in two modes. In ``func`` the functional clocks run and
``test_mode`` is 0. In ``shift`` every flip-flop runs on ``clk_scan`` and
``test_mode`` is 1. Each clock is created on its own port with the port's
name. Times in the SDC files are in ps and capacitances in fF.

The following table lists the clocks of each level and mode.

========  =====  ============================================  ======
Level     Mode   Clocks                                        Period
========  =====  ============================================  ======
rdi_top   func   ``clk_core``, ``clk_lane0`` to ``clk_lane3``  941 ps
rdi_top   func   ``clk_mgmt``                                  10 ns
rdi_top   shift  ``clk_scan``                                  10 ns
rdi_lane  func   ``clk_core``, ``clk_lane``                    941 ps
rdi_lane  shift  ``clk_scan``                                  10 ns
========  =====  ============================================  ======

Every clock has 28 ps of setup and 8 ps of hold uncertainty. The SDC files do
not set propagated clocks, because sign-off and the flow do that once the tree
is built.

The following table gives the case analysis of each mode.

===========================================  =====  =====  =====
Port                                         func   shift  Level
===========================================  =====  =====  =====
``test_mode``                                0      1      both
``scan_en``                                  0      free   both
``clk_scan``                                 0      clock  top
``clk_core``, ``clk_lane<l>``, ``clk_mgmt``  clock  0      top
===========================================  =====  =====  =====

The clock ports that the muxes deselect are also held constant at the top.
The partitions are timed there by their Liberty views, which carry the arcs of
both modes and cannot see ``test_mode``. Without the constant, the partition's
``clk_scan`` pin would be an unclocked clock pin in ``func``, and its
functional clock pins would be unclocked in ``shift``.

2. Derates, drivers and loads
=============================

Every cell and net delay is derated by 0.95 early and 1.05 late. The
``fakeram7_64x256`` banks have only a typical view, so their cell delays are
derated by 0.90 and 1.10 instead. Every input, clocks included, is driven by a
``BUFx2_ASAP7_75t_R``.

The following table gives the output loads.

========================================================  =====
Outputs                                                   Load
========================================================  =====
``rs<l>_sym``, ``rs<l>_rel``, ``rs_valid``, ``rs_frame``  10 fF
``reg_ack``, ``reg_rdata``                                4 fF
``pack_*``, ``status_*`` (partition)                      10 fF
``scan_out`` (both levels)                                4 fF
========================================================  =====

3. Top port budgets
===================

Every budget is counted from the mean clock arrival at the level's own
registers. The SDC sources ``/opt/signoff/sdc.tcl`` and passes the result of
``at_mean_arrival`` to each ``set_input_delay`` and ``set_output_delay``.
Before the tree is built this is a plain ``-clock``, so the flow must read the
SDC again after clock tree synthesis, with ``clock_tree_built`` set to 1,
before timing repair. The lane clocks reach no register of the top, where
``at_mean_arrival`` also gives a plain ``-clock``; the west inputs name that
reference themselves (``-clock clk_lane<l>``), so that flat timing, which
sees the partitions' registers, counts them from the same point as the top's
sign-off.

The following table gives the budgets of the top in ``func``.

========================================================  ====  ===============  =======  ===
Ports                                                     Dir   Clock            Max      Min
========================================================  ====  ===============  =======  ===
``lane<l>_valid``, ``_hard``, ``_mdiff``                  in    ``clk_lane<l>``  376 ps   0
``rs<l>_sym``, ``rs<l>_rel``, ``rs_valid``, ``rs_frame``  out   ``clk_core``     470 ps   0
``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``   in    ``clk_mgmt``     4000 ps  0
``reg_ack``, ``reg_rdata``                                out   ``clk_mgmt``     4000 ps  0
``scan_in``, ``scan_out``                                 both  chain clock      100 ps   0
========================================================  ====  ===============  =======  ===

In ``shift`` every data port of the top has 4000 ps each way against
``clk_scan``.

The scan ports are used only in ``shift``, and nothing samples ``scan_out``
in ``func``. They keep their 100 ps budget in ``func`` all the same, because
their paths are still timed there. The last flip-flop of every chain also
holds functional data, so its path to ``scan_out`` switches in ``func``. The
``SI`` checks of the scan flip-flops are not conditioned on ``scan_en``, and
the partition views leave ``scan_en`` free, so every ``scan_in`` still meets
setup and hold checks, at the top's own chains and at the partition pins. In
top-9 sign-off timed all 20 ports for setup and hold in ``func``. Sign-off's
constrained check needs every such port constrained and keeps the hold
check of every clocked port, so the budget cannot simply be left out or
replaced by a full false path. The figure itself comes from the ``func``
entry for ``scan_in*`` and ``scan_out*`` in signoff/rdi_top.toml, which asks
for at least 100 ps. The locked limits in signoff/rdi_top.limits.toml hold
no scan budget. At top-9 the budget left +39.1 ps of setup slack at
``scan_out[13]``, the worst functional path of the top at SS.

4. Partition port budgets
=========================

The partition budgets are derived from the top's with the following figures,
taken at the slow corner with the 1.05 derate.

==========================================================  ===========
Item                                                        Delay
==========================================================  ===========
``BUFx2_ASAP7_75t_R`` in the west strip, driving 6 fF       46 ps
Top flip-flop clock to output (``DFFHQNx1``, light load)    68 ps
Repeated route on M4 to M6 (32 ohm and 0.17 fF a micron)    0.75 ps/um
Bank ``wd_in`` setup with the 1.10 derate                   55 ps
Skew allowed between top and partition registers            50 ps
==========================================================  ===========

**West inputs.** Each west port lies level with the partition pin that it
feeds, 16 um away on the same layer. The data pass one port buffer on the
way, a ``BUFx2_ASAP7_75t_L`` on most inputs and a ``BUFx6f_ASAP7_75t_SL``
where repair upsized it. The lane clock has no buffer. The net of
``clk_lane<l>`` has the partition's ``clk_lane`` pin as its only load, since
flow/top/cts.tcl leaves it unbuffered, and the routed top-9 netlist holds no
cell between the port and the pin. The partition budget is 376 + 46 + 8
(wire and rounding) = 430 ps, which leaves 941 - 28 - 430 = 483 ps inside
the partition for the route to the capture registers and their setup. In
top-9 at SS, ``lane2_mdiff[86]`` reached its pin 30.5 ps after the port
budget, and the lane clocks reached ``clk_lane`` 25 to 29 ps after their
port edge. The minimum stays at 0 because the clock is unbuffered. At FF the
data of ``lane0_mdiff[305]`` reached the pin through its port buffer after
14.0 ps, no earlier than the clock over its bare wire (12.8 ps). A buffer on
the clock would put it behind the data and every west input in need of hold
buffers. The top has no register on a lane clock, so the
data reaches the partition pins with ``clk_lane`` itself, and both figures
count from the clock at the ``clk_lane`` pin (``against = "pin"`` in the
partition's sign-off configuration). The partition's lane tree (about 124 ps
at the fast corner and 197 ps at the slow one on placement estimates) then
stands between the pin and the capture registers, and the partition's hold
repair makes it up with HB delay cells on the west inputs
(``runs/r29_study.rst``).

**Frame phase.** Each partition takes ``frame_phase`` from a register of its
own in the top. That register drives only the two partition pins and its own
increment, so it is placed in the top logic facing them. With 50 um of route
allowed, the budget is 68 + 50 x 0.75 + 50 = 156 ps, rounded to 160 ps. This
leaves 941 - 28 - 160 = 753 ps, less setup, for the fan-out of
``frame_phase`` into the packer's output words, which was the partition's
worst path under the earlier 350 ps (lane-2).

**Configuration inputs.** Each ``config_*`` register serves all four
partitions. ``config_valid``, ``config_marker_period`` and the lock fields
come from the register block, ``config_remainder`` and ``config_aligned``
from deskew control. In the placed top of top-2 these registers lie up to
340 um (x plus y) from the pins of ``u_lane0``. The budget is 68 + 340 x 0.75
+ 50 = 373 ps, rounded to 380 ps. The 941 - 28 - 380 = 533 ps left in the
partition cover short paths, each of which ends in a holding, select or flag
register.

**East outputs.** ``pack_word`` runs about 100 um to the bank ``wd_in`` pins,
and ``pack_marker`` and ``status_*`` run to deskew control. The top is given
450 ps. That covers 75 ps of route, 55 ps of bank setup and 50 ps of skew,
with 270 ps to spare, or about 295 ps of logic ahead of a deskew register.
The partition keeps 941 - 28 - 450 = 463 ps for clock to output (68 ps) and
the route to its pin.

**Scan ports in func.** The top allows 100 ps outside its south ports and up
to 250 ps of route to the partition pins of lane 3. The partition is therefore
given 350 ps on ``scan_in`` and 450 ps on ``scan_out``.

**Shift.** The partition has 4500 ps each way on every data port, which leaves
500 ps for the route between the top's ports and the partition pins.

The following table gives the partition budgets. signoff/rdi_lane.toml holds
the same figures as ``[[timing.port]]`` entries.

=============================================  ====  ============  =======  ===
Ports                                          Dir   Clock         Max      Min
=============================================  ====  ============  =======  ===
``lane_valid``, ``lane_hard``, ``lane_mdiff``  in    ``clk_lane``  430 ps   0
``frame_phase``                                in    ``clk_core``  160 ps   0
``config_*``                                   in    ``clk_core``  380 ps   0
``pack_*``, ``status_*``                       out   ``clk_core``  450 ps   0
``scan_in`` (func)                             in    chain clock   350 ps   0
``scan_out`` (func)                            out   chain clock   450 ps   0
every data port (shift)                        both  ``clk_scan``  4500 ps  0
=============================================  ====  ============  =======  ===

5. Scan chains
==============

Every chain holds the flip-flops of one clock, so a chain never crosses
between clock trees, and in ``func`` each scan port is timed against the clock
of its own chain. The following table gives that clock. It must match
``SCAN_CHAIN_CLOCKS`` of both flows.

===================================  ========  ===============
Ports                                Level     Chain clock
===================================  ========  ===============
``scan_in[1:0]``, ``scan_out[1:0]``  rdi_lane  ``clk_lane``
``scan_in[3:2]``, ``scan_out[3:2]``  rdi_lane  ``clk_core``
bits 4l and 4l+1                     rdi_top   ``clk_lane<l>``
bits 4l+2 and 4l+3                   rdi_top   ``clk_core``
bits 16 to 18                        rdi_top   ``clk_core``
bit 19                               rdi_top   ``clk_mgmt``
===================================  ========  ===============

Every flip-flop is on a chain except those of the reset synchronisers. Each
``rdi_sync`` second stage follows its first stage on the chain, so no chain
can end on a first stage. Scan is declared under
``[[inserted]]`` at both levels, with ``scan_en`` held at 0 and the
``scan_in`` and ``scan_out`` ports added by the layout flow.

6. Crossings and resets
=======================

Every path between asynchronous clocks has a ``set_max_delay
-ignore_clock_latency`` and a ``set_false_path -hold``. No clock groups and no
full false paths are used. The following table lists the bounds.

========  ================================  =======  ==============================
Level     From and to                       Bound    Paths
========  ================================  =======  ==============================
rdi_lane  ``clk_lane`` to                   250 ps   ``u_eb.wptr_gray`` to the
          ``u_eb.u_wptr_sync.meta*/D``               first synchroniser stage
rdi_lane  ``clk_lane`` to ``clk_core``      700 ps   entries into the read
                                                     register, acknowledge
rdi_lane  ``clk_core`` to ``clk_lane``      700 ps   holding register, request
rdi_top   ``clk_mgmt`` to ``clk_core``      700 ps   configuration and command
                                                     holding registers, requests
rdi_top   ``clk_core`` to ``clk_mgmt``      700 ps   acknowledges, response
both      every reset port                  700 ps   synchroniser clear pins
========  ================================  =======  ==============================

The Gray pointer bound names the first synchroniser stage and not the pointer
register, so it holds whatever name synthesis gives the register. It outranks
the clock-to-clock bound on those four paths. The reset ports have no input
delay, and the bound from the port is their only constraint.

7. Views and hand-off files
===========================

The partition's timing views are written from ``rdi_lane_views.sdc``, in one
session for each corner. That file defines all three clocks and leaves
``test_mode`` and ``scan_en`` free, so that each view holds the arcs of both
modes. It sets no driving cell, because ``write_timing_model`` would count the
driver's delay into every arc. ``write_timing_model`` alone leaves out three
things that hold at the user's level depends on, and
``flow/common/view_arcs.tcl`` puts each back:

- Input transitions. The arcs are scalar in the input transition, so each
  input is driven such that its own loads see the transition that the routed
  top presents at them, rise and fall apart, as the mean over the four
  partitions. ``scripts/view_slews.tcl`` (``make view-slews``) measures these
  flat, both levels linked with sign-off's extraction, into
  ``constraints/rdi_view_transitions.tsv``, which gives the spread over the
  partitions beside each figure. The wire between the port and its loads
  slows a transition on its way, so the port's own transition is found by
  iteration until the loads see the table's figure.
- On-chip variation inside the partition. The model is written with the
  constraints' derates set aside, and the top's timer derates no check
  value, so the view's setup and hold margins carried the partition's own
  clock and data paths without their 5% derates: hold at the west inputs
  read up to 17.5 ps kinder through the views than flat (top-10, shift at
  FF). Each margin is computed again from the same path ends with the view
  constraints' derates.
- Early clock-to-output arcs. The model holds the latest arrival at each
  output, from the largest pin capacitances of the kit's ranges, and the top
  read the same arc for hold: the outputs into the banks read up to 9.4 ps
  (FF) and 19.9 ps (SS) kinder than flat (top-10). Each arc is written twice,
  late and early, under the complementary conditions ``when : "clk"`` and
  ``when : "!clk"`` on its own clock pin, which toggles, so that both arcs
  stay live and a timer takes the later one for setup and the earlier for
  hold.

The partition's data inputs carry a transition budget as their
``max_transition`` (40 ps at SS, 32 ps at TT, 28 ps at FF), which the top's
flow repairs to, as to any pin's limit. On top-10, built before the budget,
the scan and configuration pins of the partitions saw up to 209 ps at SS and
spread by up to 298 ps over the four partitions, so that no single view
could follow them; on top-12, the first top built with it, no data input of
a partition saw more than 42.2 ps at its loads (``scan_in[1]``, SS) and no
spread exceeded 20.1 ps (``runs/top_12.rst``). These figures are taken at
each pin's loads inside the partition, past its own wire; ``test_mode``,
held by case analysis in both modes, reads 88.4 ps there at SS. The top's views take the transitions of the limits'
BUFx2_ASAP7_75t_R driver at each port's loads, from the same table.

The top's ECO rounds keep margins of their own, which are repair targets of
the flow only; the handed constraints carry the specification's 8 ps hold
uncertainty and no more. The shift and closing rounds repair hold with 10 ps
in hand (``ECO_HOLD_MARGIN`` in ``flow/top/top.mk``) in place of the flow's
5 ps, because a round's rerouting moves repaired paths that the flow judged
on the global routes of the rewired nets (a shift path by 5.3 ps, top-7).
The shift round repairs the ``scan_in`` ports with 20 ps more, because the
flow's extraction read them about 10 ps kinder than sign-off's (top-6). The
23 ps of hold uncertainty on the partition clock pins, which stood in for
the views' missing margins until release 1.0, is gone.

The following table gives the paths that sign-off reads.

=========================================  ===================================
File                                       Contents
=========================================  ===================================
build/rdi_lane/synth/rdi_lane.v            synthesised partition netlist
build/rdi_lane/final/rdi_lane.odb          routed partition database
build/rdi_lane/final/rdi_lane.gds          partition GDS
build/rdi_lane/views/rdi_lane.lef          partition abstract
build/rdi_lane/views/rdi_lane_slow.lib     partition view at SS
build/rdi_lane/views/rdi_lane_typical.lib  partition view at TT
build/rdi_lane/views/rdi_lane_fast.lib     partition view at FF
build/rdi_top/synth/rdi_top.v              synthesised top netlist
build/rdi_top/final/rdi_top.odb            routed top database
build/rdi_top/final/rdi_top.gds            top GDS
=========================================  ===================================

The view folder is the variable ``lane_views`` of signoff/rdi_top.toml, so an
early run of the top can take other views with ``-D lane_views=FOLDER``.

8. Sign-off configuration
=========================

signoff/rdi_lane.toml and signoff/rdi_top.toml include the locked limits and
add the modes, the macros, the port budgets that the limits leave out, the
crossings, the scan ports and, at the top, the supply feed points. The
following table lists the crossing entries.

========  ============  ====================================================
Level     Scheme        Registers or ports
========  ============  ====================================================
rdi_lane  synchroniser  ``u_eb.wptr_gray``
rdi_lane  qualified     ``u_eb.entry``
rdi_lane  synchroniser  ``u_config.request``, ``u_config.acknowledge``
rdi_lane  qualified     ``u_config.holding_*``
rdi_lane  reset         ``rst_lane_n``, ``rst_core_n``
rdi_top   synchroniser  ``config_request``, ``config_acknowledge``,
                        ``command_request``, ``command_acknowledge``
rdi_top   qualified     ``config_hold``, ``command_hold``, ``response``
rdi_top   other         ``rst_core_n`` and ``rst_lane<l>_n`` into the
                        partition pins
rdi_top   reset         ``rst_core_n``, ``rst_mgmt_n``
========  ============  ====================================================

Each reset entry stands once for ``func`` and once for ``shift``. The top's
handshake registers lie under ``u_regs``. The partitions synchronise their own
resets, which their own run checks, so at the top the reset pins of the
partitions are listed as ``other``.

The top is fed from the chip grid above at the plan's pitch of about 20 um.
Sign-off takes one feed point for each supply on every fourth M7 strap,
21.6 um apart from x = 8.86 um (VDD) and 8.06 um (VSS), at 28 heights 20 um
apart from y = 14.58 um, 252 points a rail (``scripts/power_sources.py``
writes the lists). The M7 straps lie 5.4 um apart, the first centred 1.58 um
inside the core edge (``PDN_M7_OFFSET`` in ``flow/top/config.mk``), so the
points stay on them for any width of the partition.

9. Verification
===============

The SDC files, the budgets and the crossing entries are judged by sign-off
alone. An early run (``signoff run signoff/rdi_lane.toml --early DB``, and the
same for rdi_top) reads each SDC in every mode and corner and holds it to the
limits and to the budgets above, with the lock, sdc, constrained, exceptions
and tap checks. The crossing entries are judged by the crossings check of a
whole run, on the final netlist. Slack, the registers that the reference pins
pick, and the partition views against the routed partition are judged only
by a whole run.
