# Purleywood-RDI

Purleywood-RDI is the receive reliability, deskew and deinterleave block of a
1.6T Ethernet optical DSP. It takes four 212.5 Gb/s line lanes from the inner
Chase decoders, gives every 10-bit outer symbol a 3-bit reliability, locks to
the alignment markers, moves each lane into the core clock through a six-entry
elastic buffer, removes up to 32 cycles of lane skew and deinterleaves five
branches per lane through twelve 64x256 SRAM banks, delivering 850 Gb/s to the
outer RS decoder. It is built in ASAP7 at 1.0625 GHz (941 ps) as a lane
partition `rdi_lane`, hardened once and placed four times, inside the top
`rdi_top`.

<img src="runs/rdi_top_routed.png" alt="rdi_top routed" height="420"> <img src="runs/rdi_top_congestion.png" alt="rdi_top global-route demand" height="420"> <img src="runs/rdi_lane_routed.png" alt="rdi_lane routed" height="140">

From left: the routed top (191.484 x 569.160 um, run top-9), drawn from its
GDS on the routing layers, with the four partitions in lane order from the
south and the bank column flush east under the M6 bus; the top's global-route
demand after its clock tree (run top-6, white none, red full tracks), hottest
along the bank pin edge; the routed partition (71.064 x 98.820 um, run lane-4).

## Status

Both levels are **signed off**. The partition `rdi_lane` gave SIGNOFF PASS
under `signoff run signoff/rdi_lane.toml --record` (run lane-5, flow f524c93,
RTL 6884625) and again under `--release` when rebuilt from a clean checkout
(c2e0dcf). The top `rdi_top` gave SIGNOFF PASS with 29 checks passed under
`signoff run signoff/rdi_top.toml --record` (run top-9, flow 3571a39, on
lane-5's views and top-6's routed database): the ECO stages of `make
top-gds` move the `clk_mgmt` reset synchroniser beside its clock leaf,
repair hold in `shift` with more margin at the scan inputs and at the
partitions' clock pins, and close `func` after the `shift` round, and
`signoff/pending` is empty. The project's own checks pass on the signed-off
databases of both levels, flat timing with both levels linked among them
(`runs/top_9.rst`, section 3). **Release 1.0** is commit 127fc4e: `make
signoff RUN_NAME=release-1.0` from a clean clone with an empty `build/`, in
one invocation (12:27 to 17:58 UTC, 26 December), rebuilt both levels (the
partition equal to lane-5, the top to top-9 byte for byte, GDS but for its
dates), and every step passed: SIGNOFF PASS in the plain and `--release`
runs at both levels (27 checks for the partition, 30 for the top), the scan
flush (4 of 4, 20 of 20 chains), the project's checks, the four-state run,
the latency read-out, the floorplan check and `make handoff` (22 files). An
earlier run of fe28d35 passed every step in two parts
(`runs/release_1_0.rst`).

**Release 1.1** is under way and not yet released. It takes up the hand-off
review of release 1.0 (review rows H1 to H12 in `doc/design_review.rst`).
Rebuilt for it in working build folders, the partition lane-7 and the top
top-10 both gave SIGNOFF PASS under `--record` (`runs/lane_7.rst`,
`runs/top_10.rst`), and the project's checks passed on them; `make
handoff` wrote 33 files there, and each of the 12 hand-off SDCs read back in
a clean OpenSTA session within 1 ps of sign-off. The views are written
by `flow/common/view_arcs.tcl`, which adds the levels' own derates to the
margins, early clock-to-output arcs, per-pin transitions measured flat and
a transition budget on the partition's data inputs. top-13, the first top
built on views at the transitions of the top before it (top-12), gave
SIGNOFF PASS (setup +42.6 ps, hold +9.9 ps func and +5.2 ps shift) but
failed `make view-flat-hold` by 0.5 and 0.2 ps at two pins
(`runs/top_13.rst`): an output with much partition wire between its port
buffer and its pin, and `scan_en`, whose transition spread by 15 ps over
the four partitions while the single view is written at their mean. The
flow therefore now fixes the partition's output buffers beside their pins
(lane-11, `runs/lane_11.rst`, SIGNOFF PASS) and drives each partition
control input from a fixed driver of its own beside the pin
(`flow/top/pin_drivers.tcl`), with the views written at the transitions
those drivers give (`make view-slews-driven`). On top-14, the first top
of this flow, the views agree with flat hold within 1.6 ps in both modes at
both corners, but its sign-off failed the slew check at the four
partitions' `test_mode` pins, which one BUFx4 drove with 75 ps against the
40 ps budget (`runs/top_14.rst`); `test_mode`, constant in both modes, now
keeps the top's own drivers. On top-15 (a3ff0be), the views agree with flat
hold within 1.3 ps and `test_mode`'s slew passes, but sign-off failed one
clock pin's slew at TT by 0.3 ps (60.3 ps at
`u_lines3.u_line0.slice[8]_reg/CLK`), a register along the wire of a
clock leaf to a bank's 25 fF clock pin (`runs/top_15.rst`). The first ECO
round now gives such a bank pin a clock buffer of its own (3bc4907); tried
in the closing round (top-16) the buffers took those registers to 17 ps but
left two bank inputs 2.5 ps short of hold (`runs/top_16.rst`). top-17, the
top of main's flow at 3bc4907 built from top-15's routed database, was
running when this was written and is the candidate whose record release 1.1
must reproduce, so review row H1 stays open, and release 1.1 itself (`make
signoff` from a clean checkout, which runs that check) has not been run; one
started from ef8cd9c was stopped in its top build once top-13's results were
read, since it rebuilt top-13. A clean clone of f1a552a rebuilt the
partition equal to lane-11 and its views equal to top-15's, byte for byte. The
table below gives release 1.0's figures, except where a row names a later
run.

**RTL freeze.** The RTL is frozen at commit 6884625. Later changes need a
reason from a report, a review or a failing test, and rerun the bench, the
mutants and coverage. The frozen outline is a die of 191.484 x 569.160 um
(108,985 um2) for the top and 71.064 x 98.820 um for the partition, and both
floorplan scripts take these as fixed figures.

## Targets and measured results

Each figure names its run record in `runs/` and the commit of the run. The
banks are timed through the kit's typical-only SRAM model, so every top
timing figure is an estimate.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Bench output throughput | at least 850 Gb/s | 850.16 Gb/s | [lane-4](runs/lane_4.rst), sign-off bench, 6884625 |
| Bench runs | every run passes, under 40 s | 12 of 12 top runs, 6 of 6 partition runs | [lane-4](runs/lane_4.rst), 6884625 |
| Mutants, partition | 26 of 30, 14 of 20 control | 29 of 30, 17 of 20 | `signoff rdi_lane --only mutants` ([tb/runs.rst](tb/runs.rst) section 8), 16b1894 RTL |
| Mutants, top | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 | `signoff rdi_top --only mutants` ([tb/runs.rst](tb/runs.rst) section 8), 16b1894 RTL |
| Coverage, partition | 90% lines and branches | 100%, 100% | `signoff rdi_lane --only coverage` ([tb/runs.rst](tb/runs.rst) section 8), 16b1894 RTL |
| Coverage, top | 90% lines and branches | 100%, 99.3% | `signoff rdi_top --only coverage` ([tb/runs.rst](tb/runs.rst) section 8), 16b1894 RTL |
| Partition sign-off | SIGNOFF PASS | PASS, 26 checks | [lane-5](runs/lane_5.rst), f524c93 |
| Partition setup, func, SS | no negative slack | +7.3 ps (west input against the pin) | [lane-5](runs/lane_5.rst), f524c93 |
| Partition hold, func and shift, FF | no negative slack | +6.5 ps, +6.3 ps | [lane-5](runs/lane_5.rst), f524c93 |
| Partition DRC, routing, LVS | clean | 0, 0, pass | [lane-5](runs/lane_5.rst), f524c93 |
| Scan shift through every partition chain | every chain flushes at its listed length | 4 of 4 (1535, 1534, 1795, 1794) on the signed-off netlist | [lane-4](runs/lane_4.rst), `make scan-flush-lane`, 9891e85 |
| Scan shift through every chain of the routed top | every chain flushes at its listed length | 20 of 20 (top chains 2137, 2137, 2136, 113) with the routed partition netlist in each copy | [top-9](runs/top_9.rst), `make scan-flush-top`, 3571a39 |
| Partition static IR drop | at most 1% | 0.43% | [lane-5](runs/lane_5.rst), f524c93 |
| Partition cells | 40,000 at most | 26,005 placed (3,285 HB delay cells among them) | [lane-5](runs/lane_5.rst), f524c93 |
| Partition utilization, aspect | 54%, about 1.4:1 | 64.6% routed (54% at floorplan), 1.39 | [lane-5](runs/lane_5.rst), f524c93 |
| Lane clock arrival inside the partition | part of 350 ps from the top port | 192 ps SS, 120 ps FF (mean) | [lane-5](runs/lane_5.rst), f524c93 |
| Port registers off their mean, partition | 47 ps (5% of the period) | 22.0 ps | [lane-5](runs/lane_5.rst), f524c93 |
| Core insertion, flat | at most 595 ps | 477.9 ps SS, 330.2 ps FF (clock report, routed) | [top-9](runs/top_9.rst), 3571a39 |
| Core skew, partitions and top | at most 100 ps at nominal delays | 76.9 ps SS, 49.0 ps FF (clock report, routed); 137.7 ps SS, 90.1 ps FF with derates and common-path credit, not judged | [core skew](runs/core_skew.rst), top-9 layout, d7fd739 script |
| Lane clock skew | at most 80 ps at nominal delays | 19.0 ps SS, 16.2 ps FF (clock report, routed) | [core skew](runs/core_skew.rst), top-9 layout, d7fd739 script |
| East output registers off their mean | at most 40 ps | 27.3 ps SS, 21.5 ps FF (clock report, routed) | [top-9](runs/top_9.rst), 3571a39 |
| Top global route | no overflow | 9.77% usage, 0 overflow | [top-6](runs/top_6.rst), c2e0dcf |
| Top sign-off | SIGNOFF PASS | PASS, 29 checks | [top-9](runs/top_9.rst), 3571a39 |
| Top setup, func, SS (sign-off) | no negative slack | +39.1 ps at `scan_out[13]` | [top-9](runs/top_9.rst), 3571a39 |
| Top DRC, routing, LVS | clean | 0, 0, pass | [top-9](runs/top_9.rst), 3571a39 |
| Top static IR drop | at most 2% | 1.98% VDD (13.9 mV), 1.87% VSS | [top-9](runs/top_9.rst), 3571a39 |
| Top die area (goal) | at most 109,000 um2 | 108,985 um2 | [top-9](runs/top_9.rst), 3571a39 |
| Top channels | at most 12 um | 9.852, 10.044, 10.044 um | [top-6](runs/top_6.rst), c2e0dcf |
| `EB_DEPTH` | 4 to 6, derived safe | 6 (only safe depth) | [synthesis](runs/synthesis.rst) |
| Gray-bus delay and skew | delay 250 ps on the write pointers (700 ps otherwise), skew 150 ps | 163.7 ps delay, 50.5 ps skew SS; 75.0 ps, 21.9 ps FF (4 write-pointer buses, source clock pin to first stage) | [gray-bus](runs/gray_bus.rst) section 2, top-9 layout, d7fd739 script |
| SLVT share | at most 28% of cells | 8.8% (11,581 of 131,001) | [top-9](runs/top_9.rst), 3571a39 |
| Top hold, func (sign-off) | no negative slack | +9.7 ps FF, +42.8 ps SS | [top-9](runs/top_9.rst), 3571a39 |
| Top setup and hold in `shift` (sign-off) | no negative slack | setup +581.7 ps SS (recovery +432.8 ps); hold +8.0 ps FF | [top-9](runs/top_9.rst), 3571a39 |
| Top clock slew at TT | at most 60 ps | 56.6 ps at `u_lines3.u_line0.slice[17]_reg/CLK` | [top-9](runs/top_9.rst), 3571a39 |
| Flat timing, both levels linked | no negative slack | func: setup +30.8 ps SS, hold +3.3 ps FF; shift: hold +38.3 ps SS, +6.9 ps FF | [top-9](runs/top_9.rst), 3571a39 |
| Latency, routed netlists | fixed part at most 14 cycles | 12 on every lane, branch and event, RTL and both routed netlists | [latency](runs/latency.rst), top-9, 3571a39 |
| Partition sign-off, release 1.1 | SIGNOFF PASS | PASS, 25 checks (lock N/A in a work tree); setup +13.2 ps, hold +7.3 ps, 23,622 cells, 4,066.4 um2 | [lane-11](runs/lane_11.rst), 00a9939 (main's partition flow since 80f846b) |
| Top sign-off, release 1.1 | SIGNOFF PASS | PASS, 28 checks (lock N/A in a work tree); setup +42.6 ps, hold +9.9 ps func and +5.2 ps shift, clock slew 59.1 ps, IR 1.17%, 28,778 cells | [top-13](runs/top_13.rst) section 2, ef8cd9c flow |
| Views against flat hold at the partition pins | within 3 ps | on top-15 with the views it was built on: 1.1 ps func SS, 1.3 ps func FF, 1.0 ps shift SS, 0.7 ps shift FF (top-14: 1.6, 1.3, 1.5, 0.7 ps; top-13: 2.1, 3.5, 3.2, 2.0 ps); top-15 itself failed sign-off's clock slew at one pin at TT (60.3 ps against 60) | [top-15](runs/top_15.rst) section 4, a3ff0be |
| Partition rebuilt with shorter ECO rounds | sign-off unchanged | PASS, 25 checks (lock N/A in a work tree), every figure and view equal to lane-7's; build 1 h 14 min (2 h 50 min for lane-7) | [lane-9](runs/lane_9.rst), c705cad |
| Partition with its output buffers beside their pins | sign-off passes | PASS, 25 checks (lock N/A in a work tree); setup +13.2 ps, hold +7.3 ps, 23,622 cells, 4,066.4 um2; largest buffer-to-pin resistance 156 ohm (619 on lane-9) | [lane-11](runs/lane_11.rst), 00a9939 |
| Release 1.0, clean rebuild | `make signoff` passes every step | 12 of 12 steps pass in one invocation; both levels SIGNOFF PASS plain and `--release` | [release 1.0](runs/release_1_0.rst), 127fc4e |

## What is closed and what is open

Closed: the specification, the reference model, the RTL at full size and its
freeze, the top testbench (12 runs) and the partition's own testbench (6 runs),
coverage and mutants at both levels, constraints for `func` and `shift`, and
the partition from synthesis through clock trees, routing, two ECO rounds,
fill and GDS to SIGNOFF PASS, with its views written from the routed database
one corner per session. Review row R29 is fixed inside the partition (lane-5).
The top is built end to end by `make top-gds`, its last violations fixed by
ECO stages on the routed database, and signed off (top-9), with flat timing
across both levels met. The Gray-bus
report, clock report, cell mix, bank read check and the latency check pass on
the routed netlists of both levels, and `make handoff` writes the integration
views with a manifest. The port budgets of the top name the reference that
its sign-off uses, so that flat timing reads them from the same point.

Open:

- Review row H1 is open. The views of eaf361e (`flow/common/view_arcs.tcl`)
  put back what `write_timing_model` leaves out: the levels' own derates in
  every setup and hold margin, early clock-to-output arcs, and each input's
  transition at its own loads, measured flat per pin (`make view-slews`),
  and the partition's data inputs carry a transition budget (40/32/28 ps).
  With the budget and the clock trunk nets under the tree's spacing rule,
  top-12 signed off, and views at its own transitions agreed with flat hold
  within 1.8 ps (`runs/top_12.rst`); top-13, built on those views, signed
  off and agreed within 3 ps in two of the four mode and corner runs, and
  missed in the others by 0.5 ps at `u_lane0/pack_word[105]` (func FF,
  view pessimistic) and by 0.2 ps at `u_lane0/scan_en` (shift SS, view
  kinder) (`runs/top_13.rst`). The flow now carries both fixes: the
  partition's output buffers beside their pins (lane-11: largest
  buffer-to-pin resistance 619 to 156 ohm, `runs/lane_11.rst`) and a fixed
  BUFx4 driver beside each of the 28 control inputs of each partition, so
  that the four partitions see one transition there (integration notes,
  section 1.5). On top-14, the first top of this flow, the views agree
  with flat hold within 1.6 ps in both modes at both corners, and the
  driven inputs' transitions spread by at most 1.8 ps over the partitions
  (`runs/top_14.rst`), but top-14 failed sign-off's slew check at
  `test_mode`, which now keeps the top's own drivers. top-15 agreed within
  1.3 ps and failed only one clock pin's slew at TT, now repaired in the
  first ECO round (`runs/top_15.rst`, `runs/top_16.rst`). The row needs
  top-17 (main's flow at 3bc4907) signed off and passing `make
  view-flat-hold` on the views it was built on.
- Flat timing counts the top's output delays from the references that the
  top's sign-off resolved (its `effective.sdc`), since flat `at_mean_arrival`
  averages over the partitions' registers as well. Input delays keep the
  flat references, because the SDC helper refuses to replace an input delay
  that has a reference pin.
- The closing ECO round times its repairs on the shift round's extraction,
  before it reroutes the nets that it touched, so its own setup figure can
  err either way. On top-9 it read `scan_out[13]` at +5.8 ps against
  sign-off's +39.1 ps, because `net9702` left an M3 track beside the
  `scan_out[12]` chain. The flow's final extraction equals sign-off's
  (`runs/scan_out_rc.rst`).
- Core skew with the derates and common-path credit is 137.7 ps at SS on
  top-9 (not judged; the target is 100 ps at nominal delays, 76.9 ps). The
  two trunks share only the clock port. Tree changes that would lower it
  are modelled, not built (`runs/core_skew.rst`, section 7).
- Sign-off's IR solver takes each partition's current into one node at the
  centre of its M6 pin straps, so the top's figure at the partitions depends
  on where that node lies against the feed points
  (`runs/top_ir_study.rst`). Release 1.1 centres a fed M7 pair on that node.
- The bank read check counts two loads on banks A and B, which feed two
  lines by design. The top's stage check (`make top-check`) reads the
  partitions' inputs as unconstrained through their views, so CI runs only
  the top's floorplan check. The scan flush's clock-swap failing case needs
  a placed partition netlist.
- No ATPG tool is installed, so neither level has a fault-coverage figure,
  and the scan flush shows only that every chain shifts at its listed
  length and that every flop off the chains is a listed exception.

## Test command

```
make test
```

`.ci/run` calls it on a clean checkout. It runs, side by side, `signoff run
--only lock,design,bench,mutants,coverage` on both levels, the reference
model's self-test, the four-state simulation and the latency check with their
failing cases, the partition flow through global placement with its checks
(which fail on an unconstrained endpoint, a constraint that matches nothing,
an illegal macro or an open supply pin), the floorplan check and its failing
bad-input case, the spare-cell table's failing case, the view writer's two
failing cases (`make lane-view-arcs-fails`: a transitions table without the
partition's pins, and a two-cycle path whose margin the comparison with the
model's own margins catches), top-level synthesis, and
`signoff run --early` on the partition's placed database and the top's
netlist. Once the partition is globally placed, `make top-early-check` writes
the partition's abstract and slow and fast views from that database, takes
the top through global placement in `build/rdi_top_early`, and runs the
top's floorplan and scan check with its two failing cases.

## Tools

The project needs the installed sign-off command `signoff`, whose verdict is
the project's sign-off. It also needs OpenROAD, OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with
its Python module (`$PYTHON_EXE`), Python 3 with NumPy and GNU make, and the
ASAP7 kit of OpenROAD-flow-scripts.

## Building

| Target | Result |
|---|---|
| `make lane-gds` | partition from synthesis to `build/rdi_lane/final/rdi_lane.gds` |
| `make lane-views` | partition abstract and Liberty views (slow, typical, fast) from the routed database |
| `make top-gds` | top from synthesis to `build/rdi_top/final/rdi_top.gds`, on the partition views |
| `make signoff` | both levels to GDS, `signoff run` and `signoff run --release` on each, the scan flush of both final netlists, the project's own checks, `make view-flat-hold`, the four-state run, the latency read-out, the floorplan check of each level on its placed database, the chain and spare-cell tables and `make handoff`; each step's verdict in `build/runs/summary.txt`, where a step with no verdict also fails |
| `make lane-floorplan-check`, `make top-floorplan-check`, `make top-early-check` | floorplan and scan targets on each level's placed database; the top on views from the globally placed partition |
| `make scan-chain-table`, `make lane-spare-table`, `make top-spare-table` | chain table of both levels traced from the sign-off netlists, and the spare-cell table of each level |
| `make project-checks` | clock report, Gray-bus report, flat timing, cell mix, bank read check |
| `make view-slews`, `make view-flat-hold` | the views' input transitions measured flat into `constraints/rdi_view_transitions.tsv`; hold at every partition pin through the views against flat timing, per mode and corner |
| `make scan-flush-lane`, `make scan-flush-top` | scan shift simulation through every chain |
| `make four-state`, `make latency` | four-state Icarus run, latency check |
| `make handoff` | GDS, LEF, Liberty (slow, typical, fast), netlist, SPEF, one SDC a mode and corner with every port reference written out and read back in a clean OpenSTA session, the chain and spare-cell tables of both levels, with a manifest, in `build/handoff/` |
| `make model` | reference model self-test, depth study, vector check |
| `make test` | the checks of continuous integration |

`build/` holds every generated file and is never committed. Partition stages
run on a fixed 7 threads and top stages on 8, ECO rounds included. At a fixed
thread count a rebuild repeats the layout exactly. `make view-slews`
measures, flat on a sign-off run of both levels, the transitions that the
views are written at, into the committed `constraints/rdi_view_transitions.tsv`.

## Documents

The specification is `doc/specification.rst`, the ports and registers
`doc/interface.rst`, the plan with floorplan and clocking `doc/plan.rst`, the
constraints `doc/constraints.rst`, the review table `doc/design_review.rst` and
the integration notes `doc/integration.rst`. The testbench runs are listed in
`tb/runs.rst`, the scan flush in `tb/scan/scan_flush.rst` and the reference
model in `model/README.rst`.
