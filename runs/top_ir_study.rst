.. ==========================================================================
.. top_ir_study.rst : static drop of the top grid and its M7 variants
.. ==========================================================================

=====================================================
top-ir: static drop of the top-4 grid, M7 variants
=====================================================

1. Question and method
======================

The routed top-4 database reads 5.40% on VDD and 5.01% on VSS in sign-off's
static IR check, against the top's 2% share. This record finds where that
drop is and measures top-only M7 grid changes against it. Every feed point
is kept at the pitch of the configuration at 30d0fa2, one point on each
rail's M7 strap every 43.2 um across and 47.25 um up.

Each variant was built by replacing the grid of the routed top-4 database
(``build/rdi_top/final/rdi_top.odb``). The VDD and VSS special wires and
pins were removed, and the grid was rebuilt with the commands of
``flow/top/pdn.tcl`` and a variant M7 stripe. Signal wiring was left in
place, so shorts between the new straps and signal wires were ignored and
were not counted. Each variant was judged with ``signoff run
build/ir_study/<variant>.toml --only ir``, on a copy of the configuration
at 30d0fa2 in which only ``[files] odb`` and the x of the feed points
changed. The feed points were moved onto the moved straps, at the same
pitch. One run takes 11 to 13 minutes with its own power step.

Screening runs and the drop breakdown used copies of sign-off's own IR
script (``so_base/ir/VDD.tcl``) with another database or with scaled layer
resistances. These are marked "probe". Note that a probe feeds a 0.544 um
square at each point, while sign-off feeds a square as wide as the strap.
For straps wider than 0.544 um the probe therefore reads high (s24: 2.01%
probe, 1.88% sign-off). Logs, databases and scripts are in
``build/ir_study``.

2. Where the drop is
====================

The base run reproduces the recorded figures (5.4036% VDD, 5.0101% VSS,
both at ``u_lane1``). The worst drop per 10 um tile on VDD, by region:

==========================================  ==========
Region                                      Worst VDD
==========================================  ==========
Partitions (pin node at x = 51.66 um)       5.40%
Channels between partitions                 4.67%
Banks (pin node at x = 173.78 um)           3.39%
Cell rows above and below the bank column   3.06%
West strip (x < 16 um)                      2.99%
==========================================  ==========

The solver takes a partition's current (22.19 mW, 31.7 mA) into one node,
joined to the centre of each of its 18 M6 pin straps per rail. All four
partitions have that centre at x = 51.66 um. The nearest fed M7 straps were
6.22 um (VDD, x = 57.88 um) and 5.42 um (VSS) away. On the two pin straps
read in the w16 run, 90% of the current came from the fed side. Every
partition's current therefore crosses 5 to 7 um of 0.288 um M6 and then
flows along a single 0.544 um M7 strap from feed points 47.25 um apart.

The following probes on the base database split the drop by scaling one
group of layers to 1% of its resistance.

===================================  ==========  ================
Probe (base database, VDD)           Worst       ``u_lane1``
===================================  ==========  ================
As built                             5.40%       5.40%
V6 at 1%                             5.30%       5.30%
M6 at 1% (top and partition pins)    1.82%       1.71%
M7 at 1%                             1.78%       1.78%
M6 and V6 at 1%                      1.61%       1.44%
M1 to V5 at 1%                       4.53%       4.53%
===================================  ==========  ================

The V6 join adds only 0.1% (4 x 7 cuts a crossing, 0.29 ohm). Most of the
drop comes from the M6 and M7 path between the feed points and the pin
centre. A denser V6 cut array would not help.

3. Variants
===========

The following table gives each variant's M7 stripe (width, spacing, pitch
and offset in um), the change to the feed-point x, and the result. Share is
the fraction of M7 tracks that the straps block over the partitions, the
logic region and the bank column, counted with 0.048 um clearance to each
strap. M5 and M6 are unchanged in every variant. Figures without "probe"
come from sign-off's ``ir`` output.

============  ===========================  ================  =============  =============  ===========================  ================
Variant       M7 stripe                    Feed x change     VDD            VSS            Worst point                  Share
============  ===========================  ================  =============  =============  ===========================  ================
base          0.544 0.256 10.8 2.0         none              5.40%          5.01%          u_lane1 (51.66, 228.36)      10.8 13.2 11.6%
p54           0.544 0.256 5.4 2.0          none              4.95%          4.57%          u_lane1                      23.0 24.5 22.9%
p54w10        1.0 0.256 5.4 2.0            VDD +0.456        4.55%          3.97%          u_lane1, u_lane2             40.1 41.4 39.7%
w16           1.6 0.256 10.8 2.0           VDD +1.056        4.02%          3.40%          u_lane2, u_lane3             29.3 32.5 30.8%
w24           2.4 0.256 10.8 2.0           VDD +1.856        2.65%          2.55%          u_lane1, u_lane2             44.5 47.2 47.6%
s054          0.544 0.256 10.8 6.98        both -5.82        3.09%          3.00%          u_lines2.u_bank1             12.6 11.6 11.6%
s16           1.6 0.256 10.8 6.452         -5.292, -6.348    2.43% probe    2.47% probe    banks                        33.5 30.8 30.4%
s24           2.4 0.256 10.8 6.052         -4.892, -6.748    1.88%          1.67%          u_lines0.u_bank0 (173.78,    49.1 45.4 44.9%
                                                                                           27.26)
s28           2.8 0.256 10.8 5.852         -4.692, -6.948    1.69%          1.47%          u_lines1.u_bank1             57.1 52.7 50.7%
s32           3.2 0.256 10.8 5.652         -4.492, -7.148    1.47%          1.38%          u_lines1.u_bank0,            64.4 59.9 56.6%
                                                                                           u_lines0.u_bank0
b16           1.6 0.256 10.8 2.712         -9.032, -10.088   2.86% probe    3.38% probe    partitions                   n/a
s54           0.544 0.256 5.4 1.58         both -5.82        2.96% probe    n/a            banks                        n/a
k5            3 x 0.544 a rail, 1.232      both -5.82        2.79% probe    2.78% probe    banks                        37.7 34.9 34.7%
q4            4 x 0.544 a rail, 0.8        both -5.82        2.70%          2.71%          u_lines2.u_bank1             50.4 46.6 48.2%
============  ===========================  ================  =============  =============  ===========================  ================

The s variants center each M7 pair on the partition pin centre (VSS at
51.26 um and VDD at 52.06 um for 0.544 um straps), so that a fed strap
crosses every pin strap at its centre. This move alone (s054) takes the
partitions from 5.40% to 2.30%, and the banks then limit. b16 moves the pair
3.74 um west to split the distance between the partition and bank centres.
The partitions rise to 2.86% and 3.38%, while the banks gain only 0.2%, so
the partition centre is the better place. A denser pitch of narrow straps
(p54, s54) gains little, because each point feeds one strap only. Width at
the fed strap gains most.

k5 and q4 build a wide rail from 0.544 um straps, 3 or 4 of them for each
rail, with the feed point on the strap nearest the partition centre. Their
offsets were ``4.516 5.748 6.98`` (k5, pdngen dropped the two straps set
0.072 um apart, so 3 were kept) and ``4.58 5.38 6.18 6.98`` (q4, spacing
2.656). They read 2.70% to 2.79% (q4 from sign-off, k5 by probe). Such a bundle is joined only through
M6 under each point, so it does not come close to a solid strap of the same
width.

Note that every strap wider than 0.64 um breaks the kit's DRC rule M7.W.2
(maximum M7 width 640 nm, ``asap7.lydrc``). The technology LEF's width table
also ends at 0.544 um. The p54w10, w16, w24, s16, s24, s28 and s32 figures are
therefore electrical bounds only (s28 and s32 pass at 1.69% and 1.47% on
VDD), and these grids cannot be built.

4. Partition grid
=================

A probe database was made from w16 by doubling the partition's M6 pin
straps to 0.576 um (each VDD strap grown north and each VSS strap grown
south by 0.288 um), and sign-off then read 2.98% VDD and 2.60% VSS against
4.02% and 3.40% for w16. With the pair centred on the partitions (s054,
s24), the partitions are no longer the worst point (2.30% and 0.93% on VDD),
and the banks limit. A wider partition M6 would not help the banks, so no
partition change is needed. A partition change alone would not reach 2%
either, because ideal M6 everywhere (the M6 probe above) still reads 1.82%
with the base M7.

5. Routing cost
===============

The routed top-4 database has 21.7 mm of signal M7. Of this, 5.3 mm is
over the partitions, 15.6 mm over the logic region and 0.8 mm over the bank
column, which is at most 2.7% of the M7 track length in any region (read from a
DEF of the database). The M7 shares in the table therefore leave room
for this wiring, even at 50%. The bank column's M6 straps do not move in any
variant, so the east bus tracks are kept.

6. Result
=========

No DRC-legal, top-only M7 grid that was tried meets 2% at the 43.2 x
47.25 um feed pitch. The best legal ones are q4 (2.70%, 2.71% from sign-off) and
s054 (3.09%, 3.00% from sign-off). The centred pair (s054) is needed in
every case, because it moves the partitions below the banks. Beyond that,
2% needs a solid fed strap about 2.4 um wide (s24, 1.88% and 1.67% from
sign-off), and M7 allows at most 0.64 um.

The plan gives the top a feed pitch of 20 um, and the configuration took
21.6 x 20 um with M7 at 5.4 um after this study began (ddaf095). One run
was made at that pitch. With the M7 pair centred as in s54 (0.544 0.256 5.4
1.58, feed x moved by -5.82 um), sign-off read 1.13% on VDD and 1.11% on
VSS (``build/ir_study/so_s54_plan``).

Not run: the routing and DRC checks on any variant, and a rebuilt top with
a variant grid.
