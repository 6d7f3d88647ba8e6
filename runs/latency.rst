.. ==========================================================================
.. latency.rst : elastic-buffer read to east port latency, measured
.. ==========================================================================

==========================================
Latency from the elastic-buffer read
==========================================

The specification (section 6.6) counts the latency from the elastic-buffer
read to the east port as a fixed part of 14 core cycles, the 12 edges of the
datapath and the latest lane's deskew reserve of 2, plus the branch delay
``16(4 - b)`` and the lane's coarse deskew ``d - 2``. The fixed part must be
the same at a first alignment and after every relock. The top bench
(``tb/rdi_top_tb.sv``) prints one ``LATENCY`` line for each lane and branch
after the first alignment, after each relock and after each reset that it
applies, with the measured cycles and the fixed part left once the branch
delay and the coarse deskew are taken off. ``scripts/latency.py`` fails on
any fixed part other than the specification's, on a run without its
required events, and on an unparsed line (``make latency-fails`` shows it
failing on ``tests/cases/latency_late_branch.log``).

1. RTL, all twelve bench runs
=============================

Run: the bench check of ``signoff run signoff/rdi_top.toml --only
lock,design,bench,coverage,mutants`` on the working tree on top of commit
823a69f (RTL of 4533bd5) wrote the twelve bench logs, and ``python3
scripts/latency.py --all bench/run.*.log --table`` read them. The
``offsets`` run holds the ``latelock`` case (first alignment and relock)
and the ``resets`` run holds the ``wander`` case (first alignment and
reset), so the script's list of required events is unchanged::

    holdoff       20 measurements of 5 branches
    markers       24 measurements of 5 branches
    offsets       82 measurements of 5 branches
    phase          4 measurements of 5 branches
    registers     11 measurements of 5 branches
    reload        25 measurements of 5 branches
    relock        24 measurements of 5 branches
    resets        26 measurements of 5 branches
    resetsweep   104 measurements of 5 branches
    saturate       8 measurements of 5 branches
    validloss     26 measurements of 5 branches
    workload       4 measurements of 5 branches
    LATENCY PASS: every fixed part is 14

Every fixed part is 14 cycles on every lane and branch, after the first
alignment, after every relock and after every reset. The latency column is
the whole count, branch delay and coarse deskew included, and Count is the
number of measurements. Branch 0 takes up to 114 cycles after a relock at
``d = 38``.

====  ======  ======  =====  ================  ==========
Lane  Branch  Event   Count  Latency (cycles)  Fixed part
====  ======  ======  =====  ================  ==========
0     0       first   14     78 to 110         14
0     0       relock  43     76 to 114         14
0     0       reset   38     78 to 111         14
0     1       first   14     62 to 94          14
0     1       relock  43     60 to 98          14
0     1       reset   38     62 to 95          14
0     2       first   14     46 to 78          14
0     2       relock  43     44 to 82          14
0     2       reset   38     46 to 79          14
0     3       first   14     30 to 62          14
0     3       relock  43     28 to 66          14
0     3       reset   38     30 to 63          14
0     4       first   14     14 to 46          14
0     4       relock  43     12 to 50          14
0     4       reset   38     14 to 47          14
1     0       first   14     78 to 100         14
1     0       relock  43     77 to 113         14
1     0       reset   37     82 to 90          14
1     1       first   14     62 to 84          14
1     1       relock  43     61 to 97          14
1     1       reset   37     66 to 74          14
1     2       first   14     46 to 68          14
1     2       relock  43     45 to 81          14
1     2       reset   37     50 to 58          14
1     3       first   14     30 to 52          14
1     3       relock  43     29 to 65          14
1     3       reset   37     34 to 42          14
1     4       first   14     14 to 36          14
1     4       relock  43     13 to 49          14
1     4       reset   37     18 to 26          14
2     0       first   14     78 to 107         14
2     0       relock  41     78 to 114         14
2     0       reset   38     79 to 107         14
2     1       first   14     62 to 91          14
2     1       relock  41     62 to 98          14
2     1       reset   38     63 to 91          14
2     2       first   14     46 to 75          14
2     2       relock  41     46 to 82          14
2     2       reset   38     47 to 75          14
2     3       first   14     30 to 59          14
2     3       relock  41     30 to 66          14
2     3       reset   38     31 to 59          14
2     4       first   14     14 to 43          14
2     4       relock  41     14 to 50          14
2     4       reset   38     15 to 43          14
3     0       first   14     78 to 101         14
3     0       relock  36     77 to 109         14
3     0       reset   26     78 to 101         14
3     1       first   14     62 to 85          14
3     1       relock  36     61 to 93          14
3     1       reset   26     62 to 85          14
3     2       first   14     46 to 69          14
3     2       relock  36     45 to 77          14
3     2       reset   26     46 to 69          14
3     3       first   14     30 to 53          14
3     3       relock  36     29 to 61          14
3     3       reset   26     30 to 53          14
3     4       first   14     14 to 37          14
3     4       relock  36     13 to 45          14
3     4       reset   26     14 to 37          14
====  ======  ======  =====  ================  ==========

Sign-off records one more latency figure, ``bench_fixed_latency_cycles``
(16.6 for both levels in ``runs/signoff.csv``). It is not sign-off's own
measure. The relock run of the top bench (``+test=relock``) prints it at its
end as ``FIGURE fixed_latency_cycles`` (``tb/rdi_top_tb.sv``), and sign-off
takes it from that log. The bench measures it on lane 0 from the lane edge
that captures an aligned cycle to the east register, in core cycles, less
the whole deskew and the longest branch delay (64 cycles). It therefore
holds the lane stages ahead of the elastic buffer and the buffer occupancy
as well as the 12 datapath edges, without the reserve, so it is not the
count of this record. The bench fails the run if this latency exceeds 24
cycles on any lane or moves by more than 0.002 cycles at a relock. The
record check of every sign-off run made without ``--record`` compares it
with ``runs/signoff.csv`` within 2%, and it read 16.6 against 16.6 at both
levels in the plain and ``--release`` runs of release 1.0. The run of
section 1 gives 16.6 as well. ``scripts/latency.py`` reads the ``LATENCY``
lines only.

2. Routed partition netlist
===========================

Sections 2 to 4 were recorded before the latest lane's reserve was counted
in the fixed part. The bench then printed ``cycles - 16(4 - b) - d``, with
the latest lane at ``d = 4``, so their fixed part of 12 counts the same 12
datapath edges that section 1 counts as 14 with the reserve.


Run: the gate-level check of ``signoff run signoff/rdi_lane.toml --record``
on the rebuilt lane-5 layout (clean checkout at dc0e6b2, SIGNOFF PASS),
which runs the top bench with the partition's final routed netlist in place
of the four partitions' RTL, without cell delays, each of the twelve runs
from four initial states (all ones and three seeds). ``python3
scripts/latency.py --all build/signoff/rdi_lane/gatesim/final/run.*.log``
read its 48 logs::

    LATENCY PASS: every fixed part is 12

The table written from each of the four initial states is the table of
section 1, line for line.

3. Routed top netlist
=====================

Run: the gate-level check of ``signoff run signoff/rdi_top.toml --record``
on the top-6 layout (clean checkout at c2e0dcf), which runs the top bench
with the top's final routed netlist, the partitions as their RTL, without
cell delays, each of the twelve runs from four initial states. ``python3
scripts/latency.py --all build/signoff/rdi_top/gatesim/final/run.*.log``
read its 48 logs::

    LATENCY PASS: every fixed part is 12

Each count is four times that of section 1, and every latency range and
fixed part equals section 1's, row for row. Together with section 2, the
routed netlists of both levels carry the latency of the RTL.

4. Routed top netlist of top-9
==============================

Run: the gate-level check of ``signoff run signoff/rdi_top.toml --record``
on top-9 (flow 3571a39, ``top_9.rst``), the same bench setting as section 3.
``python3 scripts/latency.py --all build/signoff/rdi_top/gatesim/final/run.*.log``
read its 48 logs::

    LATENCY PASS: every fixed part is 12

5. Routed netlists of lane-13 and top-19
========================================

Run: the gate-level checks of ``signoff run signoff/rdi_lane.toml
--record`` on lane-13 (``lane_13.rst``) and of ``signoff run
signoff/rdi_top.toml --record`` on top-19 (``top_19.rst``), both on the
RTL of 4533bd5 and the bench of 63f8391, in the bench setting of sections
2 and 3. ``python3 scripts/latency.py --all DIR/run.*.log`` read the 48
logs of each (``build/signoff/rdi_lane/gatesim/final`` and
``build/signoff/rdi_top/gatesim/final``) and the twelve of top-19's RTL
bench check (``build/signoff/rdi_top/bench``)::

    LATENCY PASS: every fixed part is 14

The tables of the two routed netlists, written with ``--table``, are equal
line for line, and the table of the RTL bench check equals section 1's
line for line. Each netlist count is four times that of the RTL run, and
every latency range and fixed part equals the RTL's, row for row, among them
branch 0 of lanes 0 and 2 at 76 to 114 cycles after a relock. The routed
netlists of both levels of the repaired RTL carry the latency of section 1.
