.. ==========================================================================
.. plan.rst : Purleywood-RDI levels, clocking, floorplan and power plan
.. ==========================================================================

===================================
Purleywood-RDI implementation plan
===================================

1. Design
=========

Purleywood-RDI takes four 212.5 Gb/s line lanes from the inner Chase
decoders, gives every 10-bit symbol a 3-bit reliability, aligns and deskews
the lanes, and deinterleaves five branches per lane for the outer RS decoder.
Its behaviour is given in the specification. It is built in ASAP7 at
1.0625 GHz (941 ps) in two levels. The lane partition is hardened once and
placed four times along the west edge, and the top holds the twelve delay-line
banks, their control, deskew control and the register block.

The following table gives the two levels. Their names are used unchanged in
module names, design files, sign-off configurations and the locked limits.

=========  ============  =========================  ======================  ========  ===========
Level      Module        Instances                  Planned placed cells    Routing   Supply pins
=========  ============  =========================  ======================  ========  ===========
Partition  ``rdi_lane``  ``u_lane0`` to             26,000 each             M1 to M6  M6 straps
                         ``u_lane3``
Top        ``rdi_top``   --                         20,000 of its own, and  M1 to M7  M7 straps
                                                    12 ``fakeram7_64x256``
=========  ============  =========================  ======================  ========  ===========

The modes are ``func`` and ``shift``, and there are no others. In ``shift``
every flip-flop runs on ``clk_scan``.

The sizes in this plan are first-cut figures taken from the planned cell
counts. They are replaced by figures from the measured cell areas at RTL
freeze.

2. Clocks
=========

2.1 Clock definitions
---------------------

Every clock is defined on its port under the port's name, so the SDC clock
names are the port names. The uncertainty is 28 ps for setup and 8 ps for hold
on every clock. All lane, core and management clocks are mutually
asynchronous.

The following table gives the clocks with their insertion and skew targets.
Insertion is measured from the port of ``rdi_top`` to every flip-flop and bank
clock pin, and skew across every register of the clock in both levels.

================  ======  ================  =========  ======  ==================================
Clock             Period  Port              Insertion  Skew    Reaches
================  ======  ================  =========  ======  ==================================
``clk_lane0`` to  941 ps  west, level with  350 ps     80 ps   capture, reliability, marker lock,
``clk_lane3``             its partition                        elastic-buffer write side
``clk_core``      941 ps  south             595 ps     100 ps  elastic-buffer read side, aligner,
                                                               packer, every top datapath
                                                               register, the banks
``clk_mgmt``      10 ns   south             --         --      register block
``clk_scan``      10 ns   south             --         --      every flip-flop in ``shift``
================  ======  ================  =========  ======  ==================================

Insertion is the latest arrival with the constraints' 5% late derate. Skew is
the latest less the earliest arrival of the active edge over every flip-flop
and bank clock pin of the clock in both levels, at the slow and at the fast
corner, with propagated clocks and extracted wiring at nominal delays (timing
derates set to 1.0). The early and late analyses are read separately,
because the kit's Liberty gives input pins a capacitance range even at
nominal delays, and the larger spread is judged. The skew targets are
clock-tree targets and bound what the tree builder controls. On-chip
variation is budgeted in every timing check by the 5% early and late derates
and by the clock uncertainties, so it is not counted into the tree targets a
second time. The clock report prints the skew with derates and common-path
credit, and that of register pairs with a path between them, beside the
judged figure.

2.2 Clock multiplexers
----------------------

Each clock root passes through an ``rdi_clock_mux`` in the level that owns its
registers, and ``test_mode`` high selects ``clk_scan``. The partition has one
multiplexer for ``clk_lane`` and one for ``clk_core``, and the top has one for
``clk_core`` and one for ``clk_mgmt``. The top has no registers on a lane
clock, so each lane clock runs from its west port through buffers in the west
strip to the ``clk_lane`` pin of its partition.

The management and scan clocks have no insertion target. They still pass the
sign-off slew, port-register and hold checks in their modes.

2.3 Core clock trunk
--------------------

The core tree is a designed structure rather than a tree left to the tool.
Two buffered trunks on M7 run side by side from the south region to the
centre of the die. One carries ``clk_core`` itself to the partitions, which
select it in their own multiplexers, and the other carries the output of the
top multiplexer to the top's registers and the banks. At the centre both split
north and south to the quarter points of the die height, about 150 um and
450 um from the south edge. From each quarter point, balanced taps feed the
``clk_core`` pins of two partitions and the leaf clusters of six banks and
their registers. The partition tree is part of the insertion, so the top gives
each partition pin an arrival earlier by the measured insertion inside the
partition.

The following table gives the segment budget at the slow corner with SLVT
clock cells.

====================================================  ======
Segment                                               Budget
====================================================  ======
Port buffer, multiplexer and trunk to the die centre  170 ps
Centre to quarter point                               60 ps
Quarter point to leaf cluster or partition pin        70 ps
Partition tree, or top leaf cluster                   200 ps
Total                                                 500 ps
====================================================  ======

The total leaves 95 ps under the cap of 595 ps. The budget holds only with
SLVT clock buffers and clock wiring on M5 and above. The same tree comes to
about 680 ps in RVT and about 570 ps in LVT, so the clock cells are SLVT on the
trunk and in the trees of both levels. They are far under 1% of all cells, and
the SLVT limit of 28% is not at risk. The first threshold voltage of the flow
also sets the flip-flops, so the clock buffer list is named on its own.

2.4 Lane clock trees
--------------------

Each lane clock enters the west strip level with the ``clk_lane`` pin of its
partition, and its tree lies almost entirely inside the partition. It must
reach every flip-flop of the lane within 350 ps with at most 80 ps of skew.

2.5 Port registers
------------------

Sign-off holds the registers on port paths within 5% of the period of their
mean arrival at every corner, which is 47 ps at 941 ps. The core skew of 100 ps
alone would let one lane's output registers sit 60 ps from the mean of all, so
the 1,045 east output registers (4 x 260 data bits, the 4 bits of ``rs_valid``
and ``rs_frame``) are fed from matched taps within 40 ps of their mean. In the
same way the 801 capture registers of each lane sit within 40 ps of their lane
clock's mean. The register-port registers are held to 5% of 10 ns and need no
matched taps.

3. Floorplan
============

The block is a tall rectangle of about 3:1, with the partitions stacked along
the west edge and the banks in a column along the east edge. The lane buses
enter west facing their partitions, and the outputs leave east level with
their banks. At RTL freeze the first-cut outline below, about 200 um by 600 um,
is replaced by an outline derived from the measured cell areas, and that
outline joins the locked limits.

3.1 Partition
-------------

The first-cut cell area of the partition is 3,700 um² for about 26,000 cells.
At the utilization target of 54% it needs 3,700 / 0.54 = 6,850 um², which at
1.4:1 is 70 um wide and 98 um tall. The partition has
its 803 lane pins on its west edge, spread over its full height on M4 and M6,
and its 467 core and test pins on its east edge.

3.2 Bank column
---------------

Each ``fakeram7_64x256`` bank is 33.25 um wide and 46.8 um tall. The twelve
banks stand in one column flush with the east core edge, in lane order from the
south, so that lane ``l`` owns banks ``3l`` to ``3l+2`` and the 140.4 um of
edge beside them. Every bank is placed in ``R0``, which puts its pins on its
west edge, facing the top logic. The banks obstruct M1 to M4 only. The
controller, holding registers and output registers of each bank sit within
about 20 um of its pin edge.

3.3 Outline
-----------

The bank column sets the die height. Twelve banks make 12 x 46.8 = 561.6 um,
which with the core margins gives the first-cut height of 600 um. The width
adds the west strip, the partition, the top logic and the column, which is
15 + 70 + 70 + 33.25 = 188 um, and with the core margins gives 200 um. The die
is then 3.0:1 and 0.12 mm².

The partition stack is 4 x 98 + 3 x 12 = 428 um tall with its channels at their
maximum of 12 um. It is centred on the die height, which leaves about 86 um at
each end for the register block in the north and the clock entry in the south.
The west strip is 15 um wide because narrower rows beside a hard macro lose
their taps.

The following table gives the regions of the first-cut floorplan.

===============  ==========================  ================  ======================================
Region           Place                       First-cut size    Contents
===============  ==========================  ================  ======================================
West strip       west edge, full height      15 um wide        the top's buffers for the lane buses
                                                               and clocks
Partition stack  beside the west strip,      70 x 428 um       ``u_lane0`` (south) to ``u_lane3``
                 centred on the die height                     (north) in ``R0``, channels of at
                                                               most 12 um
North region     above the stack             about 86 um tall  register block, beside the register
                                                               port
South region     below the stack             about 86 um tall  clock entry, clock multiplexers, reset
                                                               synchronisers, scan ports
Top logic        between the stack and the   about 70 um wide  bank controllers, read holding, slice
                 bank column                                   select, deskew control, core trunk
Bank column      flush with the east core    33.25 x 561.6 um  12 banks in ``R0``, lane order from
                 edge                                          the south
===============  ==========================  ================  ======================================

3.4 Pins
--------

The following table gives the pins of ``rdi_top`` by edge.

=====  ====================================  =================  ========  ========================
Edge   Ports                                 Pins               Layers    Place
=====  ====================================  =================  ========  ========================
West   ``clk_lane<l>``, ``rst_lane<l>_n``,   803 a lane, 3,212  M4, M6    level with the partition
       ``lane<l>_*``                                                      of lane ``l``
East   ``rs<l>_sym``, ``rs<l>_rel``          260 a lane, 1,040  M6        level with the three
                                                                          banks of lane ``l``
East   ``rs_valid``, ``rs_frame``            5                  M6        middle of the edge
North  ``reg_*``                             79                 vertical  beside the register
                                                                          block
South  clocks, ``rst_core_n``,               47                 vertical  below the stack
       ``rst_mgmt_n``, ``test_mode``,
       ``scan_*``
Total                                        4,383
=====  ====================================  =================  ========  ========================

The 803 west pins of a lane, spread over the 98 um of its partition on two
layers, are about 0.24 um apart on each layer, five M4 tracks (48 nm) or almost
four M6 tracks (64 nm). The 260 east pins of a lane, over its 140.4 um of edge,
are 0.54 um apart, about one pin in eight M6 tracks. The east bus crosses the
banks on M6, the only free horizontal layer above their obstruction, and the
M6 supply straps over the column use the tracks between its wires.

3.5 Routing layers
------------------

The partitions route on M1 to M6 and the top on M1 to M7. The partitions are
placed as abstracts, so the top routes only M7 over them. Over the banks the top
has M5, M6 and M7.

4. Power grid
=============

Each level carries its own grid, and the two join on the M6 supply pins of the
partition. M5 and M7 both run vertically, so they are joined through M6
straps wherever the top has M5 straps, including over the bank column.

The following table gives the grid by level and layer.

=========  ======  ==========  ============================================================
Level      Layer   Direction   Use
=========  ======  ==========  ============================================================
Partition  M1, M2  horizontal  cell rails
Partition  M5      vertical    straps
Partition  M6      horizontal  straps, which are also the supply pins
Top        M1, M2  horizontal  cell rails in the top's rows
Top        M5      vertical    straps over the top logic, and over each bank joining its M4
                               supply stripes
Top        M6      horizontal  straps over the top logic, and over the bank column between
                               the east-bus tracks, joining M5 to M7
Top        M7      vertical    straps over the whole die, joining the partitions' M6 pins
                               and the top's M6 straps
Bank       M4      horizontal  the bank's own supply stripes
=========  ======  ==========  ============================================================

The static drop limit is 3% of the supply on each rail. The drops of the two
levels add, so the limit is shared between them. The top is fed from the chip
grid above, so its sign-off sources are points on its M7 straps, never whole
straps, and the partition is fed over its M6 pins.

The following table gives the drop budget at the typical supply of 0.7 V.

=========  ===========  ========  ============================================
Level      Static drop  At 0.7 V  Fed from
=========  ===========  ========  ============================================
Partition  1%           7 mV      its M6 supply pins
Top        2%           14 mV     points on the M7 straps at a 20 um pitch in
                                  both directions
Total      3%           21 mV
=========  ===========  ========  ============================================

Each bank is taken at 5 mW at full rate, 60 mW for the column. The power of
the logic is taken from the sign-off workload.

5. Clock-domain crossings
=========================

The following table lists every crossing between clock domains, with the
level that holds it and its bound. Each crossing has a wrapper and a scheme
listed in the sign-off configuration.

===================  ======================  =========  ==================================  ======
Crossing             Clocks                  Level      Scheme                              Bound
===================  ======================  =========  ==================================  ======
Elastic-buffer       ``clk_lane<l>`` to      partition  4-bit Gray code from a register     250 ps
write pointer        ``clk_core``                       with no logic after it, two-stage
                                                        synchroniser
Elastic-buffer       ``clk_lane<l>`` to      partition  qualified by the write pointer,     700 ps
entries              ``clk_core``                       read only with at least two
                                                        entries written ahead
Marker-lock          ``clk_core`` to         partition  continuous four-phase handshake     700 ps
configuration        ``clk_lane<l>``                    with a holding register
Configuration        ``clk_mgmt`` to         top        continuous four-phase handshake,    700 ps
                     ``clk_core``                       holding register with no reset
Register commands    ``clk_mgmt`` to         top        four-phase handshake                700 ps
and read data        ``clk_core`` and back
Resets               reset port to each      both       ``rdi_reset_sync``, two clear       700 ps
                     domain that uses it                stages and two ordinary stages
===================  ======================  =========  ==================================  ======

Every crossing is bounded in the SDC by ``set_max_delay -ignore_clock_latency``
of at most 700 ps, with ``set_false_path -hold`` on the same paths, and no
crossing is cut by a full false path or a clock group. The pointer bus is
bounded at 250 ps because its delay enters the fill window that keeps lock
(specification, section 5.4). The reset ports are bounded so that the
asynchronous clear reaches every synchroniser of a reset within one cycle, as
the minimum reset lengths assume. Every Gray bus must also keep its
bit-to-bit skew within 150 ps and its delay within 700 ps at both corners. The
source register and the first synchroniser stage of each pointer bus are placed
together.

6. Scan
=======

In ``shift`` every flip-flop is on a scan chain clocked by ``clk_scan``,
except the flip-flops of the reset synchronisers. All chains are brought out
on the south edge. No chain ends on the first stage of a synchroniser. The scan
flip-flops are swapped in by the project's own database script, because the
default flip-flop of the kit has no scan equivalent.

The following table gives the chains of each level.

=============  ======  ==========================================
Level          Chains  Scan ports of the top
=============  ======  ==========================================
``u_lane<l>``  4       ``scan_in[4l+3:4l]``,
                       ``scan_out[4l+3:4l]``
Top            4       ``scan_in[19:16]``, ``scan_out[19:16]``
=============  ======  ==========================================

The chains are stitched by location, one clock a chain. The second stage of
each ``rdi_sync`` bit follows its first stage on the chain, so that a first
stage drives only its own second stage and no chain can end on it.

Each level also carries spare cells for a metal-only fix after tape-out, 22
clusters of twelve cells, about 1% of the level's cells. A cluster holds a
NAND2, NOR2, inverter, buffer, AOI21, OAI21, XOR2, an AO22 that stands in for
a two-input mux (the kit has none), a flip-flop with set and reset, and the
tie cells that hold every input. They are placed after global placement,
denser where late fixes are likeliest (the marker lock and the lane
configuration in the partition, the register block, the deskew control and
the bank controllers in the top) and spread over the logic region
otherwise, and they stay fixed from legalization on. The spare-cell table
of the hand-off set lists them.

7. Checks that the project writes
=================================

The sign-off command judges everything that it measures. The project's own
scripts cover only what it does not. Each of them fails when it cannot run,
and each must be seen to fail once on a bad input.

The following table lists these checks.

=====================  ==================================================  ========================
Check                  Target                                              Read from
=====================  ==================================================  ========================
Gray-bus report        every Gray bus: data path from the source           routed netlists and
                       register's clock pin to the first stage at most     parasitics of both
                       250 ps on the write pointers and 700 ps otherwise,  levels
                       bit-to-bit skew at most 150 ps, slow and fast
                       corners
Flat clock report      core insertion 595 ps and skew 100 ps, lane         routed partition and top
                       insertion 350 ps and skew 80 ps, output and
                       capture registers within 40 ps of their mean, both
                       corners
Flat timing            setup and hold in ``func`` and ``shift`` at the     routed netlists and
                       slow and fast corners, across both levels           parasitics
Cell mix               SLVT at most 28% of cells                           final netlists
Floorplan check        partition utilization 54% and aspect 1.4:1,         placed databases, in CI
                       channels of at most 12 um, keep-outs, pin edges     after global placement
                       and layers, bank orientation, scan chains, routing
                       layers
Scan shift simulation  a pattern shifts through every chain, and every     scan-stitched netlists
                       flop is on a chain or a listed exception
Four-state simulation  no control output unknown after reset (Icarus)      ``rdi_top``
Latency check          fixed part of 14 core cycles after every relock,    testbench runs
                       at every branch and lane offset
=====================  ==================================================  ========================
