.. ==========================================================================
.. integration.rst : Purleywood-RDI notes for chip integration
.. ==========================================================================

=======================================
Purleywood-RDI integration notes
=======================================

1. Block
========

Purleywood-RDI is delivered as one hard macro, ``rdi_top``, built in ASAP7 at
1.0625 GHz (941 ps). It takes four 212.5 Gb/s line lanes on its west edge and
delivers 850 Gb/s of deinterleaved symbols with their reliabilities on its
east edge. The DSP carries two of these blocks, each serving four of its
eight line lanes. The ports and their functions are listed in the
*Purleywood-RDI interface*, section 1.

Every measured figure in these notes names the run that produced it, and the
runs are recorded in ``runs/``. Release 1.0 (commit 127fc4e,
``runs/release_1_0.rst``) rebuilt the partition equal to lane-5 and the top
equal to top-9, so a figure of lane-5 or top-9 is also release 1.0's.
Earlier runs are named only where a figure's history is given.

1.1 Outline and partitions
--------------------------

The die is 191.484 x 569.160 um (108,985 um²) with the core 1.08 um inside
each edge. It holds four copies of the hardened lane partition ``rdi_lane``
(71.064 x 98.820 um) stacked along the west edge behind a 15 um strip of port
buffers, and twelve ``fakeram7_64x256`` banks in a column flush with the east
core edge. Every copy is placed in ``R0`` from one set of views and with no
parameter override, so ``EB_DEPTH`` is always the value set in ``rdi_pkg``.

The following table gives the placement of the routed top of release 1.0
(top-9).

===============================  =====================  =====================  ======
Instances                        Origin (um)            Size (um)              Orient
===============================  =====================  =====================  ======
``u_lane0``                      16.128, 71.808         71.064 x 98.820        R0
``u_lane1``                      16.128, 180.480        71.064 x 98.820        R0
``u_lane2``                      16.128, 289.344        71.064 x 98.820        R0
``u_lane3``                      16.128, 398.208        71.064 x 98.820        R0
``u_lines<l>.u_bank<b>.u_ram``   157.154, 1.440 +       33.25 x 46.8           R0
                                 47.232 (3l + b)
===============================  =====================  =====================  ======

The channels between the partitions are 9.852, 10.044 and 10.044 um,
against a limit of 12 um. The banks stand 0.432 um apart, with the column
centred in the core height.

Each copy takes the clock, reset and data ports of its own lane from the west
edge, and chains ``scan_in[4l+3:4l]`` and ``scan_out[4l+3:4l]``. All copies
share ``clk_core``, ``rst_core_n``, the marker-lock configuration and the test
ports. Each takes ``frame_phase`` from a register of its own in the top and
has its own deskew remainder and ``config_aligned``.

1.2 Hand-off views
------------------

``make handoff`` copies the views below for both levels into
``build/handoff`` with a manifest. The chip uses the views of the top. The
partition views are needed only to rebuild the top or to time it flat.

The following table lists the views.

============  ================================================================
View          Contents
============  ================================================================
GDS           layout of the level, the partition's included in the top's and
              the banks referenced by name only (section 1.3)
LEF abstract  outline, pins and obstructions (M1 to M6 with supply pins on M6
              for the partition, M1 to M7 with supply straps on M7 for the
              top)
Liberty       one timing model for each corner below, with setup and
              hold margins derated, each clock-to-output arc late and early
              under complementary conditions on its clock pin, and the
              partition's data inputs held to a transition budget
              (section 1.5)
Netlist       final Verilog netlist with the scan chains stitched
SPEF          parasitics from the single set of extraction rules of the kit,
              so the SS, TT and FF files are identical
SDC           constraints for ``func`` and ``shift`` at each corner, with
              every port reference written as a number
Scan chains   chain table of the routed top and of the partition
Spare cells   spare-cell table of each level (``<level>_spare_cells.txt``)
============  ================================================================

The following table gives the corners of the Liberty views.

======  ======  ===========  ======================
Corner  Supply  Temperature  Used for
======  ======  ===========  ======================
SS      0.63 V  100 C        setup and hold
TT      0.70 V  25 C         power and static drop
FF      0.77 V  0 C          setup and hold
======  ======  ===========  ======================

Each SDC reads in plain OpenSTA with nothing beside the hand-off set. It is
written by ``scripts/handoff_sdc.tcl`` from the mode's constraints on the
signed-off database and extraction, one file for each corner, because a port
reference is a clock arrival and differs between corners. Read the SPEF after
the SDC, and time with on-chip variation and with recovery and removal
checks. ``make handoff`` reads every file in a clean ``sta`` session and
compares each port-path endpoint with sign-off's session of the same mode
and corner (1 ps at most, 0.001 ps on release 1.0).

The hand-off set of release 1.0 (22 files) holds each level's two mode SDCs
unchanged. They source ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``,
which is not part of the set, and the set has no chain or spare-cell table.
Section 3.3 gives the port references of release 1.0 as numbers.

The banks come with a model for the typical corner only, so every figure that
rests on bank timing is an estimate. The top is timed with the Liberty view
of the partition, so the top's own slack leaves out the paths inside the
partition. The flat timing check of the project covers both levels together.

1.3 Banks in the chip's DRC and LVS
-----------------------------------

The kit's ``fakeram7_64x256`` is an abstract with pins and obstructions and
has no cell layout. The top's GDS places the twelve banks as references to a
cell of that name which it does not define, and the netlist instantiates
them without a definition. The chip's DRC and LVS must therefore merge the
bank's own layout and netlist, from the memory vendor or compiler, in place
of the abstract.

The block's own DRC and LVS passed with the banks as abstracts. Sign-off
(``signoff/rdi_top.toml``) lists the bank with its LEF, a typical Liberty
view and a simulation model and no GDS, so its DRC and LVS took each bank as
a black box with its LEF pins. The top's LVS traced each partition to its
pins only, and the inside of the partition passed in the partition's own
run. ``runs/top_9.rst`` gives the ``drc`` check as 3 of 3 items with 0
markers and counts ``lvs`` among the 29 checks passed. The release 1.0
sign-off reports also state the limits below, which the chip's own checks
must cover:

* The kit has no LVS deck. Sign-off's LVS traced the metal and vias of the
  GDS to the cells' pins (no shorts, no opens) and extracted no device.
* The DRC deck of 258 rules ran on a sample of windows, 228 of the top's
  1,140 and 36 of the partition's 80.
* Markers in rules that the kit's stock blocks also break are not judged
  (106,374 markers in 17 rules at the top, 17,692 in 15 rules in the
  partition).
* The kit has no antenna rules, so no antenna check was made.

1.4 Spare cells
---------------

Release 1.1 adds spare cells for a metal-only ECO, and release 1.0 has none.
Each level holds 22 clusters of twelve cells: ``NAND2x1``, ``NOR2x1``,
``INVx2``, ``BUFx2``, ``AOI21x1``, ``OAI21x1``, ``XOR2x1``, ``AO22x1``
(standing in for a two-input mux, which the kit lacks), ``DFFASRHQNx1`` and
their tie cells. This is about 1% of each level's cells. The clusters are
placed after global placement where late fixes are likeliest, at the marker
lock and the lane configuration in the partition and at the register block,
the deskew control and the bank controllers in the top, and are spread over
the logic region otherwise. Every input is tied, and the cells are fixed from
legalization on. The spare-cell table of each level lists every cell with its
master, location and orientation.

1.5 Input transitions of the views
----------------------------------

The arcs of each Liberty view are scalar in the input transition, so a view
holds only where its user presents the transitions it was written at. Each
input of a view session is driven such that its own loads see the
transition that the routed top presents at them, rise and fall apart
(``flow/common/view_arcs.tcl``). ``make view-slews``
(``scripts/view_slews.tcl``) measures these flat, both levels linked with
sign-off's extraction, into ``constraints/rdi_view_transitions.tsv``. A
partition figure is the mean over the four partitions, and the table gives
the spread beside it. The top's figures are those of the
BUFx2_ASAP7_75t_R driver that the limits name, at each port's own loads.

The partition's data inputs carry a transition budget as their Liberty
``max_transition``, which the top's flow repairs to as to any pin's limit:
40 ps at SS, 32 ps at TT and 28 ps at FF. A chip that builds its own top
must meet it, since the views hold only near the transitions they were
written at.

One view serves all four partitions, so a pin whose four instances see
different transitions reads hold through the view off flat timing by the
difference: on top-13, ``scan_en`` reached the four partitions through
different last drivers of the top's own repair, spread by 15.2 ps at SS,
and read hold 3.2 ps kinder through the view at ``u_lane0``
(``runs/top_13.rst``). The top therefore drives each partition control
input (``config_*``, ``frame_phase``, ``rst_core_n``, ``scan_en``,
``scan_in``; 28 a partition) from a driver of its own, one
BUFx4_ASAP7_75t_R on the free site nearest the pin outside the partition's
2 um halo, at most 2.6 um from it, fixed and dont_touch with its net
to the pin (``flow/top/pin_drivers.tcl``). The views are written at the
transitions that this driver gives at those inputs' loads, which ``make
view-slews-driven`` (``scripts/view_slews_driven.tcl``) computes on the
partition alone under that driver and writes over the measured rows of the
table. A chip that builds its own top must drive these inputs the same way,
or write the views again at the transitions it presents. The lane inputs
from the west ports (``lane_mdiff``, ``lane_hard``, ``lane_valid``,
``rst_lane_n``), the clocks and ``test_mode`` keep the top's own drivers:
``test_mode`` is held constant in both modes, and one BUFx4 gave 75 ps at
its pin against the 40 ps budget (top-14).

The following tables give, for each input bus, the range over its pins of
the larger of rise and fall in ps at SS and FF, and for the partition the
largest spread over the four partitions, as ``scripts/view_slews_table.py``
prints them from the table that the present flow writes the views at
(measured flat on top-13 with lane-9, and the driven control inputs from
``make view-slews-driven`` on lane-11, spread 0.0; on top-10, without the
budget, the scan and configuration pins of the partitions reached 209 ps at
SS and spread by up to 298 ps).

========================  =========  ========  ======
Partition input           SS         FF        Spread
========================  =========  ========  ======
``clk_core``              62.5       57.7      2.5
``clk_lane``              63.3       29.6      1.4
``clk_scan``              69.1       64.4      6.7
``config_aligned``        16.8       7.8       0.0
``config_lock_bad``       16.8-16.9  7.8-7.9   0.0
``config_lock_good``      16.8-17.1  7.8-8.0   0.0
``config_marker_period``  16.6-16.8  7.7-7.8   0.0
``config_remainder``      18.6-18.7  9.0-9.1   0.0
``config_valid``          16.6       7.7       0.0
``frame_phase``           16.5-17.9  7.6-8.6   0.0
``lane_hard``             12.9-21.4  6.8-11.5  13.1
``lane_mdiff``            9.6-24.1   5.6-13.4  18.2
``lane_valid``            13.8       7.3       0.4
``rst_core_n``            27.2       13.6      0.0
``rst_lane_n``            31.3       25.2      2.6
``scan_en``               18.4       9.0       0.0
``scan_in``               16.7-26.7  7.8-13.6  0.0
``test_mode``             88.3       85.7      1.1
========================  =========  ========  ======

=================  =========  =========  ======
Top input          SS         FF         Spread
=================  =========  =========  ======
``clk_core``       35.8       17.9       --
``clk_lane<l>``    61.8-63.2  27.5-28.1  --
``clk_mgmt``       26.9       12.6       --
``clk_scan``       46.1       22.8       --
``lane<l>_hard``   11.0-36.3  5.4-16.4   --
``lane<l>_mdiff``  11.0-41.2  5.3-19.1   --
``lane<l>_valid``  18.4-20.2  8.6-9.6    --
``reg_addr``       11.2-21.1  5.5-9.8    --
``reg_req``        22.6       10.6       --
``reg_wdata``      10.8-14.8  5.3-7.0    --
``reg_write``      21.9       10.3       --
``rst_core_n``     61.8       30.0       --
``rst_lane<l>_n``  11.1-11.7  5.4-5.6    --
``rst_mgmt_n``     52.1       25.5       --
``scan_en``        24.7       11.4       --
``scan_in``        10.8-39.4  5.3-18.2   --
``test_mode``      59.8       31.0       --
=================  =========  =========  ======


2. Pin map
==========

Every signal pin is a rectangle on the die edge, 0.240 um deep, as wide as
the minimum width of its layer (0.024 um on M4 and M5, 0.032 um on M6). The
abstract obstructs M1 to M7 over the whole outline, so the chip reaches each
pin from outside the outline on the pin's own layer and routes over the block
only from M8 up.

The west pins of lane ``l`` are level with the partition pin that each feeds,
on the same layer, so the west strip carries straight wires and port buffers
only. The east pins of lane ``l`` lie level with its banks ``3l`` to ``3l+2``
on M6 tracks clear of the M6 supply straps, symbol by symbol from the south.
The north and south pins lie on M5 tracks clear of the M5 straps, over the top
logic, except the partition scan ports, which sit under the partition stack.

The following table gives the signal pins of the release 1.0 abstract by edge
and bus. It was written by ``scripts/pin_map.py`` from
``build/handoff/rdi_top/rdi_top.lef`` of the release 1.0 build (top-9) with
``--split scan_in=16 --split scan_out=16``. A span is measured along the edge
from the die's south-west corner, in y on the west and east edges and in x on
the north and south edges. The pitch is the median step between neighbouring
pins of the row, with the smallest step in parentheses where it differs. A bus
that is split across two layers has a row for each layer, and its bits are
shared between the layers as the partition's pins are.

=====  ===================  ====  =====  ==================  =================
Edge   Port                 Pins  Layer  Span (um)           Pitch (um)
=====  ===================  ====  =====  ==================  =================
west   ``lane0_hard``       109   M4     72.876 to 165.324   0.480
west   ``lane0_mdiff``      273   M6     73.040 to 169.424   0.256 (0.192 min)
west   ``lane0_mdiff``      327   M4     73.116 to 169.548   0.240 (0.096 min)
west   ``rst_lane0_n``      1     M4     121.116 to 121.116  --
west   ``clk_lane0``        1     M6     121.232 to 121.232  --
west   ``lane0_valid``      1     M4     121.356 to 121.356  --
west   ``lane0_hard``       91    M6     121.488 to 169.168  0.512 (0.448 min)
west   ``lane1_hard``       109   M4     181.548 to 273.996  0.480
west   ``lane1_mdiff``      273   M6     181.712 to 278.096  0.256 (0.192 min)
west   ``lane1_mdiff``      327   M4     181.788 to 278.220  0.240 (0.096 min)
west   ``rst_lane1_n``      1     M4     229.788 to 229.788  --
west   ``clk_lane1``        1     M6     229.904 to 229.904  --
west   ``lane1_valid``      1     M4     230.028 to 230.028  --
west   ``lane1_hard``       91    M6     230.160 to 277.840  0.512 (0.448 min)
west   ``lane2_hard``       109   M4     290.412 to 382.860  0.480
west   ``lane2_mdiff``      273   M6     290.576 to 386.960  0.256 (0.192 min)
west   ``lane2_mdiff``      327   M4     290.652 to 387.084  0.240 (0.096 min)
west   ``rst_lane2_n``      1     M4     338.652 to 338.652  --
west   ``clk_lane2``        1     M6     338.768 to 338.768  --
west   ``lane2_valid``      1     M4     338.892 to 338.892  --
west   ``lane2_hard``       91    M6     339.024 to 386.704  0.512 (0.448 min)
west   ``lane3_hard``       109   M4     399.276 to 491.724  0.480
west   ``lane3_mdiff``      273   M6     399.440 to 495.824  0.256 (0.192 min)
west   ``lane3_mdiff``      327   M4     399.516 to 495.948  0.240 (0.096 min)
west   ``rst_lane3_n``      1     M4     447.516 to 447.516  --
west   ``clk_lane3``        1     M6     447.632 to 447.632  --
west   ``lane3_valid``      1     M4     447.756 to 447.756  --
west   ``lane3_hard``       91    M6     447.888 to 495.568  0.512 (0.448 min)
east   ``rs0_sym[199:0]``   200   M6     2.640 to 139.280    0.448 (0.384 min)
east   ``rs0_rel[59:0]``    60    M6     8.080 to 140.624    0.448 (0.384 min)
east   ``rs1_sym[199:0]``   200   M6     143.056 to 279.696  0.448
east   ``rs1_rel[59:0]``    60    M6     148.432 to 281.040  0.448
east   ``rs_valid[3:0]``    4     M6     281.360 to 282.000  0.192
east   ``rs_frame``         1     M6     283.152 to 283.152  --
east   ``rs2_sym[199:0]``   200   M6     283.472 to 420.048  0.448 (0.384 min)
east   ``rs2_rel[59:0]``    60    M6     288.848 to 421.392  0.448 (0.384 min)
east   ``rs3_sym[199:0]``   200   M6     423.888 to 560.464  0.448 (0.384 min)
east   ``rs3_rel[59:0]``    60    M6     429.264 to 561.808  0.448 (0.384 min)
north  ``reg_req``          1     M5     89.532 to 89.532    --
north  ``reg_write``        1     M5     90.300 to 90.300    --
north  ``reg_addr[11:0]``   12    M5     91.068 to 100.428   0.768 (0.720 min)
north  ``reg_wdata[31:0]``  32    M5     101.196 to 127.212  0.768 (0.720 min)
north  ``reg_ack``          1     M5     127.980 to 127.980  --
north  ``reg_rdata[31:0]``  32    M5     128.700 to 154.812  0.768 (0.720 min)
south  ``scan_in[15:0]``    16    M5     19.068 to 81.804    4.320 (3.744 min)
south  ``scan_out[15:0]``   16    M5     20.988 to 84.252    4.320 (3.792 min)
south  ``scan_in[19:16]``   4     M5     91.164 to 117.660   9.024 (8.448 min)
south  ``scan_out[19:16]``  4     M5     95.628 to 122.172   9.024 (8.496 min)
south  ``scan_en``          1     M5     126.636 to 126.636  --
south  ``test_mode``        1     M5     130.620 to 130.620  --
south  ``rst_core_n``       1     M5     135.132 to 135.132  --
south  ``clk_core``         1     M5     139.644 to 139.644  --
south  ``clk_scan``         1     M5     144.156 to 144.156  --
south  ``clk_mgmt``         1     M5     148.668 to 148.668  --
south  ``rst_mgmt_n``       1     M5     153.180 to 153.180  --
=====  ===================  ====  =====  ==================  =================

4383 signal pins on 191.484 x 569.160 um
VDD: 35 shapes on M7, width [0.544] um, centres 3.880 to 187.480 um, pitch 5.400 um
VSS: 35 shapes on M7, width [0.544] um, centres 3.080 to 186.680 um, pitch 5.400 um

The abstract has 4,383 signal pins. The supply pins are given in section 5.

3. Clocks
=========

3.1 Clock list
--------------

Every clock is defined on its own port under the port's name. Each clock root
passes through an ``rdi_clock_mux`` in the level that owns its registers, and
``test_mode`` high selects ``clk_scan``. The lane, core and management clocks
are mutually asynchronous, and every path between them is bounded inside the
block by a maximum delay of at most 700 ps.

The following table lists the clocks.

===============  ==========  ======  ======  =============================================
Clock            Kind        Period  Mode    Requirement on the source
===============  ==========  ======  ======  =============================================
``clk_lane<l>``  functional  941 ps  func    frequency-locked to ``clk_core`` at any phase,
                                             wander at most one lane cycle (941 ps) either
                                             way from its phase when the elastic buffer
                                             starts reading
``clk_core``     functional  941 ps  func    none beyond the uncertainty below
``clk_mgmt``     management  10 ns   func    asynchronous to every other clock
``clk_scan``     scan        10 ns   shift   used only with ``test_mode`` high
===============  ==========  ======  ======  =============================================

The constraints take 28 ps of setup and 8 ps of hold uncertainty on every
clock, which must cover the jitter of the sources. A lane whose phase wanders
further than one cycle either way may slip. A slip is counted in
``SLIP_COUNT<l>``, and the lane is aligned again. A lane clock that is not
frequency-locked to ``clk_core`` slips over and over, because the elastic
buffer has no full test.

In each mode the constraints hold the clock ports that the multiplexers
deselect at 0 (``clk_scan`` in ``func``, every other clock in ``shift``).
The chip should hold them low in the same way, because a toggling
deselected clock is not timed.

3.2 Insertion and skew
----------------------

Insertion is counted from the clock port of ``rdi_top`` to every flip-flop
and bank clock pin, partition registers included.

The following table gives the targets of the plan.

===============  ==================  ======  =============================
Clock            Insertion, at most  Skew    Port registers off their mean
===============  ==================  ======  =============================
``clk_core``     595 ps              100 ps  40 ps (east output registers)
``clk_lane<l>``  350 ps              80 ps   40 ps (capture registers)
``clk_mgmt``     --                  --      5% of 10 ns
``clk_scan``     --                  --      5% of 10 ns
===============  ==================  ======  =============================

The following table gives the figures of the flat clock report on the routed
and extracted top-9 with lane-5 linked in (``runs/core_skew.rst``). Every
arrival and insertion in it is a late arrival, with the late derate of 1.05
on cells and wires from the functional constraints. Skew is the plan's
measure, the spread of arrivals at nominal delays. The skew with derates and
common-path credit is given for information and is not judged.

===============  =====================================  ============  ============  ======  ======================
Clock            Measure                                SS            FF            Limit   Run
===============  =====================================  ============  ============  ======  ======================
``clk_core``     latest arrival, 20,858 sinks           477.9 ps      330.2 ps      595 ps  top-9, clock report
``clk_core``     earliest arrival                       397.2 ps      278.8 ps      --      top-9, clock report
``clk_core``     skew, nominal                          76.9 ps       49.0 ps       100 ps  top-9, clock report
``clk_core``     skew with derates and credit           137.7 ps      90.1 ps       --      top-9, clock report
``clk_core``     east output registers, range           406.5 to      283.2 to      --      top-9, clock report
                                                        455.6 ps      319.8 ps
``clk_core``     east output registers off their mean   27.3 ps       21.5 ps       40 ps   top-9, clock report
``clk_lane<l>``  latest arrival, 3,079 sinks a lane     228.5 ps      144.0 ps      350 ps  top-9, clock report
``clk_lane<l>``  earliest arrival                       207.7 ps      126.7 ps      --      top-9, clock report
``clk_lane<l>``  skew, nominal                          19.0 ps       16.2 ps       80 ps   top-9, clock report
``clk_lane<l>``  skew with derates and credit           40.4 ps       29.8 ps       --      top-9, clock report
``clk_lane<l>``  capture registers, range               207.7 to      128.8 to      --      top-9, clock report
                                                        221.8 ps      138.3 ps
``clk_lane<l>``  capture registers off their mean       6.8 ps        4.7 ps        40 ps   top-9, clock report
===============  =====================================  ============  ============  ======  ======================

The lane figures are the worst of the four lanes, which lie within 0.8 ps of
each other. The latest ``clk_core`` sink lies in a partition
(``u_lane2/u_aligner``) and the earliest in the top's deskew search. The
partitions' trunk and the top's register trunk share only the clock port, so
no common-path credit applies between a partition register and a top
register. Sign-off gives 121.0 ps of clock skew for the top as a figure,
which it does not judge. It is the spread of midway arrivals of ``clk_scan``
in ``shift`` at SS over the top's own registers, and ``clk_core`` reads 55.3
ps on that basis (``runs/core_skew.rst``). The clock report has no TT corner. At TT, sign-off finds
at most 56.6 ps of clock slew against its 60 ps limit, since the shift ECO
round moved the ``clk_mgmt`` reset synchroniser beside the other sinks of
its clock leaf (top-7); top-6 had read 109.0 ps there. The banks' clock pins are hung on
the nearest register leaf after the tree is built, so that leaf's driver is
sized without the bank's 25 fF: top-15 read 60.3 ps at TT at
``u_lines3.u_line0.slice[8]_reg``, which lies along its leaf's wire to
``u_lines2.u_bank2``'s pin (``runs/top_15.rst``, section 3). Since 3bc4907
the first ECO round of ``make top-gds`` gives a bank's clock pin a
BUFx8_ASAP7_75t_SL of its own wherever a register on its leaf reads more
than 60 ps at SS; on top-16, which applied the rule in its closing round,
the registers it relieved read 17.0 and 17.7 ps at TT on the flow's
extraction (``runs/top_16.rst``). Those banks'
clocks come one buffer later than their leaves' registers.

3.3 Port-budget references
--------------------------

Every port budget of section 4 counts from the arrival of the port's clock at
a reference register inside the block. The following table gives the
arrival, at the register that sign-off picked as each port budget's
reference, of the rising clock, early and late with the 5% derates. It comes
from the release 1.0 build (top-9 on lane-5's views), as
``scripts/handoff_sdc.tcl`` writes it into the hand-off SDC. The figures
rest on the typical-only bank model and are estimates.

===============  =====  ============  ============  ============
Clock            Mode   SS (ps),      TT (ps),      FF (ps),
                        early, late   early, late   early, late
===============  =====  ============  ============  ============
``clk_core``     func   369.0, 430.5  296.0, 343.5  256.8, 299.1
``clk_mgmt``     func   288.1, 334.1  235.7, 273.1  208.8, 241.7
``clk_scan``     shift  374.6, 437.5  299.8, 348.4  260.8, 302.2
``clk_lane<l>``  func   0, 0          0, 0          0, 0
===============  =====  ============  ============  ============

The lane clocks reach no register of the top, so their budgets count from
the pin. The midpoint of each other row is sign-off's mean arrival over the
clock's port registers, for example 399.8 ps at SS and 277.9 ps at FF on
``clk_core``.

The following table gives the partition's own references from the same
build, as its hand-off SDC holds them.

=============  =====  ============  ============  ============
Clock          Mode   SS (ps),      TT (ps),      FF (ps),
                      early, late   early, late   early, late
=============  =====  ============  ============  ============
``clk_core``   func   155.0, 184.1  117.7, 138.4  98.3, 115.0
``clk_lane``   func   177.1, 207.8  134.1, 156.2  111.6, 129.3
``clk_scan``   shift  217.7, 253.8  161.2, 187.7  131.2, 152.2
=============  =====  ============  ============  ============

These arrivals are the block's own insertion to each reference. The chip's
clock tree must bring each clock to the block's clock port that much earlier
than to the chip's own registers for the port budgets to hold.

4. Port budgets
===============

Each budget is the delay allowed outside the block, counted from the
arrival of the port's clock at its reference register (section 3.3). The lane
clocks reach no register of the top, so the west budgets count from the
clock at the ``clk_lane<l>`` port, and each partition makes up its own lane
tree behind its pin with delay on its capture inputs (review row R29). An input
budget is the time from that clock edge to the data at the pin, and an output
budget the time from the pin to the capturing register outside, setup
included. The minimum delay outside is 0 on every port. Every input, the
clocks included, is taken as driven by a ``BUFx2_ASAP7_75t_R``. The figures
are those of ``constraints/rdi_top_func.sdc`` and
``constraints/rdi_top_shift.sdc``, and sign-off holds the same figures as
``[[timing.port]]`` entries in ``signoff/rdi_top.limits.toml`` and
``signoff/rdi_top.toml``.

4.1 Functional mode
-------------------

The following table gives the budgets in ``func`` and what they leave inside
the block after the setup uncertainty.

==========  ============================  ===  ===============  =======  =====  ========================
Interface   Ports                         Dir  Clock            Outside  Load   Left inside the block
==========  ============================  ===  ===============  =======  =====  ========================
West        ``lane<l>_valid``,            in   ``clk_lane<l>``  376 ps   --     941 - 376 - 28 = 537 ps
            ``lane<l>_hard``,
            ``lane<l>_mdiff``
East        ``rs<l>_sym``,                out  ``clk_core``     470 ps   10 fF  941 - 470 - 28 = 443 ps
            ``rs<l>_rel``,
            ``rs_valid``, ``rs_frame``
Register    ``reg_req``, ``reg_write``,   in   ``clk_mgmt``     4 ns     --     10 - 4 - 0.028 = 5.97 ns
            ``reg_addr``, ``reg_wdata``
Register    ``reg_ack``, ``reg_rdata``    out  ``clk_mgmt``     4 ns     4 fF   10 - 4 - 0.028 = 5.97 ns
Scan        ``scan_in``                   in   chain clock      100 ps   --     941 - 100 - 28 = 813 ps
Scan        ``scan_out``                  out  chain clock      100 ps   4 fF   941 - 100 - 28 = 813 ps
==========  ============================  ===  ===============  =======  =====  ========================

The 537 ps on the west side cover the port buffers in the west strip and the
wire to the capture registers, which have no logic ahead of them. The 443 ps
on the east side cover the clock-to-output of the output registers and the
wire across the bank column on M6. The chain clock of each scan port is given
in section 6. Chain 19 runs on ``clk_mgmt``, so its 100 ps leave 9.87 ns
inside.

4.2 Shift mode
--------------

In ``shift`` every data port is timed against ``clk_scan``. The following
table gives the budgets.

==========  ============================  ===  ============  =======  =====
Interface   Ports                         Dir  Clock         Outside  Load
==========  ============================  ===  ============  =======  =====
West        ``lane<l>_*``                 in   ``clk_scan``  4 ns     --
Register    ``reg_req``, ``reg_write``,   in   ``clk_scan``  4 ns     --
            ``reg_addr``, ``reg_wdata``
Scan        ``scan_en``, ``scan_in``      in   ``clk_scan``  4 ns     --
East        ``rs<l>_sym``,                out  ``clk_scan``  4 ns     10 fF
            ``rs<l>_rel``,
            ``rs_valid``, ``rs_frame``
Register    ``reg_ack``, ``reg_rdata``    out  ``clk_scan``  4 ns     4 fF
Scan        ``scan_out``                  out  ``clk_scan``  4 ns     4 fF
==========  ============================  ===  ============  =======  =====

Each of these budgets leaves 10 - 4 - 0.028 = 5.97 ns inside the block.

4.3 Static ports and resets
---------------------------

The following table gives the ports that carry no budget against a clock.

=============  ==============================================================
Port           Constraint
=============  ==============================================================
``test_mode``  held at 0 in ``func`` and at 1 in ``shift``
``scan_en``    held at 0 in ``func``, timed as a data input in ``shift``
resets         ``rst_lane<l>_n``, ``rst_core_n`` and ``rst_mgmt_n`` are
               asynchronous, with at most 700 ps from the port to every
               synchroniser clear pin in both modes, no input delay and no
               hold check
=============  ==============================================================

The chip's reset wiring needs no timing against any clock of the block,
because release is synchronised inside in every domain that uses it.

5. Power
========

5.1 Supplies and grid
---------------------

The block has one supply domain with the nets ``VDD`` and ``VSS``, at 0.70 V
typical. Each level carries its own grid, and the two join where the top's M7
straps cross the partition's M6 supply pins. The top's supply pins are its M7
straps, which run the full core height (y = 1.071 to 568.089 um), VSS first
and VDD 0.8 um east of it.

The following table gives the grid of release 1.0 by level and layer.
Widths, spacings between the VDD and VSS strap of a pair, pitches and
offsets are in um, and offsets count from the core edge to the centre of the
first strap.

=========  ======  ==========  =====  =======  =====  ======  ===========================
Level      Layer   Direction   Width  Spacing  Pitch  Offset  Use
=========  ======  ==========  =====  =======  =====  ======  ===========================
Partition  M1, M2  horizontal  0.018  --       0.54   0       cell rails
Partition  M5      vertical    0.120  0.072    5.4    0.300   straps
Partition  M6      horizontal  0.288  0.096    5.4    0.513   straps, the supply pins
Top        M1, M2  horizontal  0.018  --       0.54   0       cell rails in the top's rows
Top        M5      vertical    0.120  0.072    5.4    0.300   straps over the top logic and
                                                              the banks, joining each bank's
                                                              M4 stripes
Top        M6      horizontal  0.288  0.096    5.4    0.513   straps over the top logic and
                                                              the bank column, between the
                                                              east-bus tracks
Top        M7      vertical    0.544  0.256    5.4    2.0     straps over the whole die,
                                                              the supply pins
=========  ======  ==========  =====  =======  =====  ======  ===========================

The release 1.0 layout (top-9) has 35 M7 straps a rail, VSS at x = 3.080 +
5.4k um and VDD at x = 3.880 + 5.4k um.

5.2 Feed points
---------------

The chip grid must feed the block from above onto its M7 straps at no fewer
points than the sign-off configuration uses, because the static drop of
section 5.4 assumes them. These are one point a rail on every fourth M7
strap, 21.6 um across, at every 20 um up. They are written by
``scripts/power_sources.py`` into the ``[power]`` section of
``signoff/rdi_top.toml``.

The following table gives the points of release 1.0.

=====  ===================  ============================  ======
Rail   x (um)               y (um)                        Points
=====  ===================  ============================  ======
VSS    13.88 + 21.6k,       14.58 + 20j, j = 0 to 27      252
       k = 0 to 8
VDD    14.68 + 21.6k,       14.58 + 20j, j = 0 to 27      252
       k = 0 to 8
=====  ===================  ============================  ======

Sign-off takes each point as a square as wide
as the strap, so the chip's via stack onto the strap at each point should
cover the strap's width.

5.3 Static drop budget
----------------------

The static drop limit is 3% of the supply on each rail, shared between the
levels because their drops add. The following table gives the budget at the
typical supply.

=========  ===========  ========  ====================================
Level      Static drop  At 0.7 V  Fed from
=========  ===========  ========  ====================================
Partition  1%           7 mV      its M6 supply pins
Top        2%           14 mV     the feed points of section 5.2
Total      3%           21 mV
=========  ===========  ========  ====================================

Each bank is taken at 5 mW at full rate, 60 mW for the column. The power of
the logic is taken from the sign-off workload, in which the whole block drew
213.2 mW (top-9 sign-off, 186.8 mW of it in the banks and partitions) and one
partition 22.6 mW (lane-5).

5.4 Measured drop
-----------------

The following table gives the static drop read by sign-off's ``ir`` check.
Rows with the grid replaced rest on the routed top-4 database with its supply
wiring removed and rebuilt with the commands of ``flow/top/pdn.tcl`` and the
M7 stripe shown. Signal wiring was left in place, so shorts between the new
straps and signal wires were not counted, and no such grid has been routed
or checked for DRC in a built top.

=========  ========  ===========  ======================  ======  ======  ==========================
Level      Grid      M7 pitch,    Feed points (um)        VDD     VSS     Run
                     offset (um)
=========  ========  ===========  ======================  ======  ======  ==========================
Partition  as built  --           its M6 pins             0.43%   0.43%   lane-5 sign-off
Top        as built  10.8, 2.0    43.2 x 47.25, none      7.64%   7.78%   top-4 sign-off
                                  over the bank column
Top        as built  10.8, 2.0    43.2 x 47.25            5.40%   5.01%   top-4, ``--only ir``
Top        replaced  5.4, 2.0     43.2 x 47.25            4.95%   4.57%   top-ir, p54
Top        replaced  5.4, 1.58    21.6 x 20, moved        1.13%   1.11%   top-ir, ``so_s54_plan``
                                  5.82 um west
Top        as built  5.4, 2.0     21.6 x 20               1.98%   1.87%   top-9 sign-off
=========  ========  ===========  ======================  ======  ======  ==========================

As built in release 1.0 (top-9), with the flow's grid (M7 at 5.4 um, offset
2.0 um) and the plan's feed points, the top reads 1.98% on VDD (13.9 mV,
inside ``u_lane3``) and 1.87% on VSS against its 2%. With the partition's
0.43% (lane-5) the block comes to 2.41% of its 3%. Release 1.1 moves the M7
pair to an offset of 1.58 um, centred on the partitions' pin strap centre,
and the feed points 5.82 um west, as in the ``so_s54_plan`` run that read
1.13% and 1.11% (``runs/top_ir_study.rst``, section 6).

6. Scan
=======

6.1 Chains
----------

In ``shift`` every flip-flop except those of the reset synchronisers is on
one of 20 chains, from ``scan_in[c]`` to ``scan_out[c]``. Each chain holds
the flip-flops of one functional clock, which is its chain clock in
``func``. The kit's scan flip-flop has only a QN output, so a chain with an
odd number of flip-flops returns its stream inverted.

The following table gives the chains of release 1.0.

==========  =============  ===============  ======  ========  ===========================
Chain       Level          Chain clock      Length  Polarity  Run
==========  =============  ===============  ======  ========  ===========================
``4l``      ``u_lane<l>``  ``clk_lane<l>``  1,535   inverted  top-9, ``scan-flush-top``
``4l+1``    ``u_lane<l>``  ``clk_lane<l>``  1,534   true      top-9, ``scan-flush-top``
``4l+2``    ``u_lane<l>``  ``clk_core``     1,795   inverted  top-9, ``scan-flush-top``
``4l+3``    ``u_lane<l>``  ``clk_core``     1,794   true      top-9, ``scan-flush-top``
16          top            ``clk_core``     2,137   inverted  top-9, ``scan-flush-top``
17          top            ``clk_core``     2,137   inverted  top-9, ``scan-flush-top``
18          top            ``clk_core``     2,136   true      top-9, ``scan-flush-top``
19          top            ``clk_mgmt``     113     inverted  top-9, ``scan-flush-top``
==========  =============  ===============  ======  ========  ===========================

Every length was measured by the scan flush of the routed top-9 netlist
with the routed lane-5 netlist in each partition copy, which shifted all 20
chains as listed (``make scan-flush-top``, 2,553 s of simulation). The
longest chain sets the load time, 2,137 cycles of ``clk_scan`` or 21.4 us.

Release 1.0 keeps the flip-flops of every ``rdi_sync`` and ``rdi_reset_sync``
off the chains, 28 in each partition and 16 in the top. Release 1.1 puts every
``rdi_sync`` flip-flop on its domain's chains, each second stage directly
after its first and no chain ending on a first stage, so some of its chains
are longer than the table's. Only the reset synchroniser flip-flops stay off,
16 in each partition and 8 in the top. The scan flush now fails on any
flip-flop that is on no chain and is not a listed exception in
``tb/scan/scan_exceptions.txt`` (the reset synchroniser flip-flops and the
spare-cell flip-flops).

No ATPG tool is installed, so there is no fault-coverage figure.

6.2 Scan control
----------------

The following table gives the state of the test ports in each mode.

=============  =======  ==============================================
Port           func     shift
=============  =======  ==============================================
``test_mode``  0        1, selects ``clk_scan`` in every multiplexer and
                        holds every reset synchroniser output inactive
``scan_en``    0        1 to shift, 0 to capture
``clk_scan``   low      10 ns
other clocks   running  low
resets         in use   high
=============  =======  ==============================================

The scan flush shifts with ``scan_in`` changed on the falling edge of
``clk_scan``. Capture through the functional logic and the shift path's
timing have not been simulated. Shift timing is met in static timing. The
top's sign-off of top-9 reads setup +581.7 ps and recovery +432.8 ps at SS
and hold +8.0 ps at FF in ``shift``, and flat timing with both levels
linked reads hold +38.3 ps at SS and +6.9 ps at FF.

7. Resets
=========

Every reset is asynchronous and active low, and it is synchronised inside the
block in every domain that uses it. Assertion reaches the functional logic on
the second or third edge of each clock after the port falls, and release on
the fourth or fifth edge after it rises.

The following table gives the minimum low time of each reset and the clocks
that must run while it is low. A shorter reset has no specified effect.

=================  =====================================  ========  ====================================
Reset              Minimum low time                       At least  Clocks that must run
=================  =====================================  ========  ====================================
``rst_lane<l>_n``  4 cycles of ``clk_lane<l>`` and of     3.764 ns  ``clk_lane<l>``, ``clk_core``
                   ``clk_core``
``rst_core_n``     4 cycles of ``clk_core`` and of each   3.764 ns  ``clk_core``, every ``clk_lane<l>``
                   ``clk_lane<l>``
``rst_mgmt_n``     4 cycles of ``clk_mgmt``               40 ns     ``clk_mgmt``
=================  =====================================  ========  ====================================

Every reset must be applied once after power-up with its clocks running. The
following sequence brings the block up.

1. Start ``clk_mgmt``, ``clk_core`` and every ``clk_lane<l>`` with
   ``test_mode`` low and every reset low, and hold the resets for at least
   their minimum.
2. Release ``rst_mgmt_n``. The register port acknowledges from the fourth or
   fifth ``clk_mgmt`` edge after the release.
3. Release ``rst_core_n``. The register block sends the configuration to the
   core, and core-side registers acknowledge once it has arrived.
4. Write the configuration of section 8.2.
5. Release each ``rst_lane<l>_n``. The lane fetches its configuration from
   the core before marker search starts.
6. Send traffic on all four lanes. The first alignment waits for the hold-off
   of 128 core cycles after the core reset and for every lane to be locked.

A later ``rst_lane<l>_n`` alone stops lane ``l`` and drops ``rs_valid[l]``
without disturbing the other lanes. A later ``rst_core_n`` clears every core
register of both levels and forces a first alignment. A later ``rst_mgmt_n``
returns the configuration to its defaults, which are then sent to the core.

8. Configuration
================

8.1 Register port
-----------------

The register port is a request and acknowledge interface on ``clk_mgmt`` with
a 12-bit byte address and 32-bit data. Its rules are given in the
specification, section 7.1, and in brief they are these:

* A transfer takes place in the cycle in which ``reg_req`` and ``reg_ack`` are
  both high. The requester holds ``reg_write``, ``reg_addr`` and
  ``reg_wdata`` from the cycle in which it raises ``reg_req`` until that cycle.
* ``reg_ack`` is high for one cycle for each request, and ``reg_rdata`` carries
  the read data in the acknowledge cycle of a read and zero in every other
  cycle.
* Requests are served one at a time, in order. Holding ``reg_req`` high starts
  the next transfer in the following cycle.
* A request to a management-side register first high in cycle ``n`` is
  acknowledged in cycle ``n + 2``. Core-side registers acknowledge after the
  crossing into the core, and not while the core is in reset or waiting for
  its configuration.
* An address that no register decodes, or one with ``reg_addr[1:0]`` not zero,
  is acknowledged, reads zero and ignores writes.

There is no time-out, so a requester that accesses a core-side register while
``rst_core_n`` is held low waits until the core is released and has its
configuration.

8.2 Registers to program
------------------------

The block runs from its defaults, so only a line whose marker period or lock
counts differ from them needs writes. These must be made before the lanes
carry traffic, because a change of ``MARKER_PERIOD`` while lanes are aligned
is not hitless. A configuration write is acknowledged once a transfer that
started after it has delivered the value to the core.

The following table gives the accesses of step 4 of section 7, in order.

=====  ===================  ======  ==============================================  ==========
Order  Register             Offset  Value                                           Default
=====  ===================  ======  ==============================================  ==========
1      ``ID``, read         0x000   must read 0x52444931                            --
2      ``MARKER_PERIOD``    0x010   marker period ``P`` of the line in lane         1024
                                    cycles, 128 to 4095
3      ``LOCK_CONFIG``      0x014   ``LOCK_GOOD`` in 1:0 (markers to lock, less     0x21
                                    one), ``LOCK_BAD`` in 5:4 (missed markers to
                                    lose lock, less one)
=====  ===================  ======  ==============================================  ==========

A new ``LOCK_GOOD`` or ``LOCK_BAD`` applies from the next expected marker
cycle, and a count in progress is kept (specification, section 5.2).

Once traffic runs, ``STATUS`` (0x024) shows the locked lanes in bits 3:0, the
running read sides in 7:4 and the aligned lanes in 11:8, and bit 12 is set by
a failed alignment. ``DESKEW<l>`` gives the deskew chosen for each lane. The
counters ``DESKEW_ERRORS``, ``SLIP_COUNT<l>`` and ``LOCK_LOSS<l>`` start at 0
after a core reset and are cleared by a write of any value. A write of 1 to
``CONTROL.REALIGN`` (0x020) forces a new first alignment, for example after
a change of ``MARKER_PERIOD``.

The markers of the four lanes must reach the west ports within 32 x 941 ps
of each other, measured in time. A wider spread can raise the deskew error,
and the first alignment is then tried again at the next set of markers
(specification 6.7 gives the rule at deskew control).

8.3 Latency to the east ports
-----------------------------

A symbol of branch ``b`` of lane ``l`` reaches its east port
``14 + 16(4 - b) + a`` core cycles after the edge that loads it into the
elastic buffer's read register, where ``a`` is the lane's coarse deskew,
``DESKEW<l>`` less 2 (specification 6.6). The fixed part of 14 is the same at
a first alignment and after every relock. A first alignment gives ``a`` from
0 to 34 and a relock from -2 to 36, so a downstream timestamp correction
must take ``a`` from ``DESKEW<l>`` and allow it up to 36: branch 0 then
takes up to 114 cycles and branch 4 up to 50 (both seen in the top bench,
``runs/latency.rst``). The coarse deskew exceeds 32 only for lanes near the
spread limit of section 8.2, and there the block misses the requirement's
32 cycles of coarse deskew (110 for branch 0), as section 9 lists.

9. Known limits and open rows
=============================

Both levels are signed off in ``func`` and ``shift`` at every corner.
``rdi_lane`` gave SIGNOFF PASS in lane-5, and ``rdi_top`` in top-9 with 29
checks passed and ``signoff/pending`` empty. Release 1.0 is commit 127fc4e.
On the RTL of the deskew repair (4533bd5), which no release holds yet,
``rdi_lane`` gave SIGNOFF PASS in lane-13 (``runs/lane_13.rst``) and
``rdi_top`` in top-19 with 29 checks passed (``runs/top_19.rst``), and the
project's checks passed on top-19 as the README lists them.
``make signoff`` from a clean clone rebuilt the partition equal to lane-5
and the top equal to top-9 in one invocation, and every step passed, among
them SIGNOFF PASS in the plain and ``--release`` runs at both levels and
``make handoff HANDOFF_RUN_LANE=release-1.0 HANDOFF_RUN_TOP=release-1.0``
with 22 files and a manifest naming 127fc4e (``runs/release_1_0.rst``).

The following table lists the open rows with their last figures.

==========================  ==================================  ===================  ====================================
Item                        Figure                              Run                  State
==========================  ==================================  ===================  ====================================
Flat port references        output delays from the references   top-9, project       Open. Flat ``at_mean_arrival``
                            that the top's sign-off resolved    checks               averages over the partitions'
                            (its ``effective.sdc``), input                           registers as well, and the SDC
                            delays from the flat references                          helper refuses to replace an input
                                                                                     delay that has a reference pin.
Closing ECO round against   ``scan_out[13]`` setup +5.8 ps in   top-9                Open. The flow's final extraction
sign-off                    the round, +39.1 ps at sign-off                          equals sign-off's, and the round
                            (47 ps apart on top-8)                                   times before it reroutes
                                                                                     (``runs/scan_out_rc.rst``).
Static drop at the          one solver node for each            top-9 sign-off,      Open. The top's figure at the
partitions                  partition's current, at the centre  top-ir               partitions depends on where the
                            of its M6 pin straps                                     node lies against the feed points.
Bank read check             two loads counted on banks A and B  top-9, project       Open. The banks feed two lines by
                                                                checks               design.
Coarse deskew               34 at a first alignment, 36 after   top bench on         Open. The requirement is at most 32
                            a relock; branch 0 up to 114        4533bd5, top-19      (110 cycles for branch 0); section
                            cycles                              netlists             8.3 gives the latency to assume.
==========================  ==================================  ===================  ====================================

Every bank figure rests on the typical-only SRAM model and is an estimate.
The limits of the block's DRC and LVS are given in section 1.3.

The project's flat checks have run on the routed top-9 with lane-5 linked
in. The clock report (76.9 ps of nominal core skew at SS against 100 ps), the cell
mix (8.8% SLVT against 28%), the bank read check and flat timing at both
corners in both modes passed. Flat timing reads setup +30.8 ps at SS and hold
+3.3 ps at FF in ``func``, and hold +38.3 ps at SS and +6.9 ps at FF in
``shift``. The Gray-bus report
judges the data path from each pointer register's clock pin to the first
synchroniser stage. On the release 1.0 databases it is 163.7 ps at SS and
75.0 ps at FF against 250 ps, with 50.5 ps and 21.9 ps of skew against
150 ps (``runs/gray_bus.rst``, section 2). The four-state check runs on the
RTL in continuous integration, and the latency check passed on the RTL and
on the routed netlists of both levels (``runs/latency.rst``).

In release 1.0 the partition's views hold scalar arcs written at zero input
slew, and read the paths at the partition pins about 15 ps kinder than flat
timing. The top's ECO rounds cover this with more hold uncertainty at the
partitions' clock pins and a 10 ps hold margin (``runs/top_9.rst``).
Release 1.1 writes both levels' views at the transitions that the routed
top presents at each input's loads, with the levels' own derates in the
margins and early clock-to-output arcs (section 1.5, ``runs/top_11.rst``),
removes the partition's unread ``pack_valid`` output, puts the ``rdi_sync``
flip-flops on the chains (section 6.1) and keeps the tree-built settings of
the partition's flow to the stages after its clock tree. The specification,
section 5.2, now gives the rule for a ``LOCK_GOOD`` or ``LOCK_BAD`` value
changed during a count (review row R15).

Release 1.1 has not been cut yet. lane-13 and top-19 carry every change
above, and their figures stand in ``runs/lane_13.rst`` and
``runs/top_19.rst``.

The interface, section 5, lists the cases where two requests meet. Where it
gives two possible outcomes, the chip's software must accept either.
