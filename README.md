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

From left: the routed top (191.484 x 569.160 um, run top-19), drawn from its
GDS on the routing layers, with the four partitions in lane order from the
south and the bank column flush east under the M6 bus; the top's global-route
demand after its clock tree (run top-19, white none, red full tracks), hottest
along the bank pin edge; the routed partition (71.064 x 98.820 um, run lane-13).

## Status

The RTL of commit 4533bd5 repairs deskew control (review rows D1 to D3 in
`doc/design_review.rst`, specification 6.6 and 6.7). A lane whose next
marker reaches deskew control inside a first alignment's decision keeps its
alignment, lanes up to 32 x 941 ps apart at the west ports align and relock
after wander and a lane reset, and the latency from the elastic-buffer read
is 14 cycles plus branch delay plus coarse deskew at every alignment and
relock. The top testbench (63f8391) drives both faults' cases, which fail on
the RTL before the repair and pass on it, and the bench, coverage, mutants,
the four-state run and the latency check pass on the repaired RTL.

The partition does not contain deskew control. Its netlist from 4533bd5 is
byte for byte the one before. lane-13, the partition rebuilt from synthesis
by main's flow, gave SIGNOFF PASS (26 checks) with the repaired testbench,
every layout figure equal to lane-12's (`runs/lane_13.rst`). The top of
4533bd5 is top-19, built by `make top-gds` from synthesis on lane-13's views
at 13 threads with the flow of 856a0f5, with no metal-only change or patch.
It gave **SIGNOFF PASS** (29 checks; setup +32.2 ps, hold +9.0 ps), and the
project's checks passed on its sign-off outputs: flat timing in both modes
at both corners, the clock and Gray-bus reports, the cell mix, the bank read
check, views against flat hold within 1.3 ps, the scan flush of all 20
chains, and the latency check on the routed netlists of both levels, where
the directed cases of both deskew faults pass as on the RTL
(`runs/top_19.rst`). The top figures in the table below are top-19's where
the run column names it.

**Release 1.0** is commit 127fc4e, the last clean rebuild by `make signoff`
(`runs/release_1_0.rst`). It predates the deskew repair and the hand-off
review rows H1 to H12. No later release has been run: `make signoff` from a
clean checkout of the repaired RTL is the next step; release 1.0's took
five and a half hours on faster cores than the 2.0 GHz ones of lane-13.

**RTL freeze.** The RTL was frozen at commit 6884625. It has changed since
only where a review row calls for it (H8, and D1 to D3 at 4533bd5), each
time with the bench, the mutants and coverage run again. The frozen outline
is a die of 191.484 x 569.160 um (108,985 um2) for the top and
71.064 x 98.820 um for the partition, and both floorplan scripts take these
as fixed figures.

## Targets and measured results

Each figure names its run record in `runs/` and the commit of the run. The
banks are timed through the kit's typical-only SRAM model, so every top
timing figure is an estimate. Top figures of runs before top-19 rest on the
RTL before the deskew repair.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Bench output throughput | at least 850 Gb/s | 850.16 Gb/s | [lane-13](runs/lane_13.rst), sign-off bench, 63f8391 bench on 4533bd5 RTL |
| Bench runs | every run passes, under 40 s | 12 of 12 top runs in 12.8 s, 6 of 6 partition runs | [tb/runs.rst](tb/runs.rst) section 8, 63f8391 bench on 4533bd5 RTL; [lane-13](runs/lane_13.rst) |
| Mutants, partition | 26 of 30, 14 of 20 control | 28 of 30, 17 of 20 (27 and 15 by the top bench alone; lane-12's run: 29 of 30, 28 by the top bench alone) | [lane-13](runs/lane_13.rst) sign-off, 63f8391 bench on 4533bd5 RTL |
| Mutants, top | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 | `signoff rdi_top --only mutants` ([tb/runs.rst](tb/runs.rst) section 8), 63f8391 bench on 4533bd5 RTL |
| Coverage, partition | 90% lines and branches | 100%, 100% (100%, 99.1% by the top bench alone) | [lane-13](runs/lane_13.rst) sign-off, 63f8391 bench on 4533bd5 RTL |
| Coverage, top | 90% lines and branches | 100%, 99.3% | `signoff rdi_top --only coverage` ([tb/runs.rst](tb/runs.rst) section 8), 63f8391 bench on 4533bd5 RTL |
| Partition sign-off | SIGNOFF PASS | PASS, 26 checks; setup +13.2 ps, hold +7.3 ps, 4,066.4 um2 | [lane-13](runs/lane_13.rst), main's flow at bd9de48, 63f8391 bench |
| Partition setup, func, SS | no negative slack | +13.2 ps (west input `lane_mdiff[554]` to its capture register) | [lane-13](runs/lane_13.rst), bd9de48 flow |
| Partition hold, func and shift, FF | no negative slack | +8.2 ps, +7.3 ps | [lane-13](runs/lane_13.rst), bd9de48 flow |
| Partition DRC, routing, LVS | clean | 0, 0, pass | [lane-13](runs/lane_13.rst), bd9de48 flow |
| Scan shift through every partition chain | every chain flushes at its listed length | 4 of 4 (1536, 1535, 1800, 1799) on the signed-off netlist | [lane-13](runs/lane_13.rst), `make scan-flush-lane`, bd9de48 flow |
| Scan shift through every chain of the routed top | every chain flushes at its listed length | 20 of 20 (top chains 2139, 2139, 2137, 117) with the routed partition netlist in each copy | [top-19](runs/top_19.rst), `make scan-flush-top`, 856a0f5 flow |
| Partition static IR drop | at most 1% | 0.44% VDD, 0.44% VSS | [lane-13](runs/lane_13.rst), bd9de48 flow |
| Partition cells | 40,000 at most | 17,881 by sign-off's count (buffers and ties aside) | [lane-13](runs/lane_13.rst), bd9de48 flow |
| Partition utilization, aspect | 54%, about 1.4:1 | 61.1% routed (cell area 4,066.4 of 6,660.3 um2 core; 54% at floorplan), 1.39 | [lane-13](runs/lane_13.rst), bd9de48 flow |
| Lane clock arrival inside the partition | part of 350 ps from the top port | 192 ps SS, 120 ps FF (mean) | [lane-5](runs/lane_5.rst), f524c93 |
| Port registers off their mean, partition | 47 ps (5% of the period) | 8.2 ps (lane clock, SS) | [lane-13](runs/lane_13.rst), bd9de48 flow |
| Core insertion, flat | at most 595 ps | 479.8 ps SS, 335.2 ps FF (clock report, routed) | [top-19](runs/top_19.rst), 856a0f5 flow |
| Core skew, partitions and top | at most 100 ps at nominal delays | 80.0 ps SS, 54.2 ps FF (clock report, routed) | [top-19](runs/top_19.rst), 856a0f5 flow; method in [core skew](runs/core_skew.rst) |
| Lane clock skew | at most 80 ps at nominal delays | 16.6 ps SS, 10.2 ps FF (clock report, routed) | [top-19](runs/top_19.rst), 856a0f5 flow |
| East output registers off their mean | at most 40 ps | 30.7 ps SS, 24.2 ps FF (clock report, routed) | [top-19](runs/top_19.rst), 856a0f5 flow |
| Top global route | no overflow | 9.77% usage, 0 overflow | [top-19](runs/top_19.rst), 856a0f5 flow |
| Top sign-off | SIGNOFF PASS | PASS, 29 checks | [top-19](runs/top_19.rst), 856a0f5 flow on 4533bd5 RTL, 63f8391 bench |
| Top setup, func, SS (sign-off) | no negative slack | +32.2 ps at `scan_out[13]` | [top-19](runs/top_19.rst), 856a0f5 flow |
| Top DRC, routing, LVS | clean | 0, 0, pass | [top-19](runs/top_19.rst), 856a0f5 flow |
| Top static IR drop | at most 2% | 1.17% VDD (8.19 mV), 1.14% VSS | [top-19](runs/top_19.rst), 856a0f5 flow |
| Top die area (goal) | at most 109,000 um2 | 108,985 um2 | [top-19](runs/top_19.rst), 856a0f5 flow |
| Top channels | at most 12 um | 9.852, 10.044, 10.044 um | [top-6](runs/top_6.rst), c2e0dcf |
| `EB_DEPTH` | 4 to 6, derived safe | 6 (only safe depth) | [synthesis](runs/synthesis.rst) |
| Gray-bus delay and skew | delay 250 ps on the write pointers (700 ps otherwise), skew 150 ps | 113.8 ps delay, 6.1 ps skew SS; 52.6 ps, 2.5 ps FF (4 write-pointer buses, source clock pin to first stage) | [top-19](runs/top_19.rst), method in [gray-bus](runs/gray_bus.rst) section 1 |
| SLVT share | at most 28% of cells | 8.4% (10,247 of 122,568) | [top-19](runs/top_19.rst), 856a0f5 flow |
| Top hold, func (sign-off) | no negative slack | +9.5 ps FF, +40.4 ps SS | [top-19](runs/top_19.rst), 856a0f5 flow |
| Top setup and hold in `shift` (sign-off) | no negative slack | setup +393.7 ps SS (recovery +345.0 ps); hold +9.0 ps FF | [top-19](runs/top_19.rst), 856a0f5 flow |
| Top clock slew at TT | at most 60 ps | 49.7 ps at `u_lines0.u_line2.slice[1]_reg/CLK` | [top-19](runs/top_19.rst), 856a0f5 flow |
| Flat timing, both levels linked | no negative slack | func: setup +25.7 ps SS, hold +8.3 ps FF; shift: hold +37.4 ps SS, +8.2 ps FF | [top-19](runs/top_19.rst), 856a0f5 flow |
| Latency from the elastic-buffer read | fixed part at most 14 cycles, the same after every relock | 14 on every lane, branch and event of the bench, on the RTL and on the routed netlists of lane-13 and top-19 | [latency](runs/latency.rst) sections 1 and 5, 63f8391 bench on 4533bd5 RTL |
| Coarse deskew | at most 32 cycles, so branch 0 at most 110 cycles from the elastic-buffer read | **missed**: 34 at a first alignment and 36 after a relock for lanes 32 x 941 ps apart at the ports, so branch 0 takes up to 114 cycles (row `latency` of `signoff/pending`) | [latency](runs/latency.rst), 63f8391 bench on 4533bd5 RTL |
| Views against flat hold at the partition pins | within 3 ps | 1.3 ps func SS, 1.3 ps func FF, 0.8 ps shift SS, 1.1 ps shift FF (top-19 on lane-13's views) | [top-19](runs/top_19.rst) section 4, 856a0f5 flow |
| Release 1.0, clean rebuild | `make signoff` passes every step | 12 of 12 steps pass in one invocation; both levels SIGNOFF PASS plain and `--release` | [release 1.0](runs/release_1_0.rst), 127fc4e |

## What is closed and what is open

Closed: the specification, the reference model, the RTL at full size, the
top testbench (12 runs) and the partition's own testbench (6 runs),
coverage and mutants at both levels, constraints for `func` and `shift`,
and the partition from synthesis through clock trees, routing, two ECO
rounds, fill and GDS to SIGNOFF PASS (lane-13), with its views written from
the routed database one corner per session. The top of the repaired RTL
is built end to end by `make top-gds`, its last violations fixed by ECO
stages on the routed database, to SIGNOFF PASS (top-19), and its views
agree with flat hold at the partition pins within 1.3 ps (review row H1).
`make handoff` writes the integration views with a manifest.

Open:

- No release has been cut on the repaired RTL: lane-13 and top-19 were
  built stage by stage in one build folder, not by one `make signoff` from
  a clean checkout. On that folder `signoff run --release` gave SIGNOFF
  PASS for both levels (27 and 30 checks; at a release the partition's own
  testbench does not count, so mutants 9, 95 and 106 survive there,
  `runs/lane_13.rst` section 4), and `make handoff` wrote 33 files
  (`runs/top_19.rst`, section 6). On this machine's 2.0 GHz cores the
  partition takes about two hours to GDS and the top 5 h 46 min at 13
  threads, ahead of the sign-off runs.
- Partition mutant 16 (`reset` stuck at 0 in `reset || !config_valid` of
  `rdi_marker_lock.sv` line 148, on `entry_marker`) survived lane-13's
  sign-off run, where lane-12's run of the same RTL and bench caught 29 of
  30. By reading, its stale value lasts one lane cycle inside the lane
  reset, while the elastic buffer's writes are blocked, so no port sees it;
  no test for it was written (`runs/lane_13.rst`).
- Coarse deskew misses the requirement's 32 cycles for lanes near the
  spread limit: at most 32, and 110 cycles for branch 0, are required;
  34 at a first alignment and 36 after a relock, and 114 cycles for
  branch 0 (14 + 64 + 36), were measured in the top bench. Lanes
  32 x 941 ps apart at the west ports can reach deskew control 34 cycles
  apart (one cycle of the buffer's start latency and one of wander since a
  restart), and a relock can add 2 more. The fixed part stays 14.
  `signoff/pending` lists it under `latency`, since `make latency` judges
  only the fixed part, and the integration notes (section 8.3) give the
  latency that a downstream timestamp correction must assume.
- A lane whose relock needs a `d` outside 0 to 38 removes every lane's
  alignment through the deskew error. After one restart of its buffer since
  the last first alignment this cannot happen within the stated wander,
  but the wander is bounded only from the buffer's last start, so wander
  in one direction over several restarts can add up to it, for example a
  latest lane (`d` of 2) that comes back more than 2 cycles later than at
  the first alignment (interface, section 4).
- Two lines of the deskew repair cannot be seen at the ports: the markers
  that a relock drops on its own lane (one lane's markers are at least 128
  cycles apart) and the reference's reset (it is read only after a first
  alignment has loaded it). No mutant of them can be caught by any test.
- By reading the RTL, not by a test: after a minimum-length lane reset the
  partition's configuration copy can act on a request that it still sees
  high after the core has dropped it, so a configuration write at that
  moment might be copied torn. This has not been simulated.
- Flat timing counts the top's output delays from the references that the
  top's sign-off resolved (its `effective.sdc`), since flat `at_mean_arrival`
  averages over the partitions' registers as well. Input delays keep the
  flat references, because the SDC helper refuses to replace an input delay
  that has a reference pin.
- The closing ECO round times its repairs on the shift round's extraction,
  before it reroutes the nets that it touched, so its own setup figure can
  err either way (`runs/scan_out_rc.rst`). The flow's final extraction
  equals sign-off's.
- Core skew with the derates and common-path credit is 141.1 ps at SS and
  95.7 ps at FF on top-19 (not judged; the target is 100 ps at nominal
  delays, 80.0 ps; top-9 read 137.7 ps). Tree
  changes that would lower it are modelled, not built (`runs/core_skew.rst`,
  section 7).
- Sign-off's IR solver takes each partition's current into one node at the
  centre of its M6 pin straps, so the top's figure at the partitions depends
  on where that node lies against the feed points (`runs/top_ir_study.rst`).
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
run on a fixed 7 threads and top stages on 13, ECO rounds included. At a fixed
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

