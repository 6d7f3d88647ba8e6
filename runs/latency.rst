.. ==========================================================================
.. latency.rst : elastic-buffer read to east port latency, measured
.. ==========================================================================

==========================================
Latency from the elastic-buffer read
==========================================

The specification (section 5 of the plan) bounds the latency from the
elastic-buffer read to the east port at 14 core cycles plus the branch delay
plus the coarse deskew, and asks the same fixed part after every relock. The
budget's fixed part is 12 cycles. The top bench (``tb/rdi_top_tb.sv``)
prints one ``LATENCY`` line for each lane and branch after the first
alignment, after each relock and after each reset that it applies, with the
measured cycles and the fixed part left once the branch delay and the coarse
deskew are taken off. ``scripts/latency.py`` fails on any fixed part other
than the specification's, on a run without its required events, and on an
unparsed line (``make latency-fails`` shows it failing on
``tests/cases/latency_late_branch.log``).

1. RTL, all twelve bench runs
=============================

Run: ``make test`` in a clean clone at dc0e6b2 (frozen RTL 6884625), whose
``signoff run signoff/rdi_top.toml --only lock,design,bench`` wrote the
twelve bench logs; then ``python3 scripts/latency.py --all
build/signoff/rdi_top/bench/run.*.log --table``::

    holdoff       20 measurements of 5 branches
    markers       24 measurements of 5 branches
    offsets       52 measurements of 5 branches
    phase          4 measurements of 5 branches
    registers     11 measurements of 5 branches
    reload        23 measurements of 5 branches
    relock        23 measurements of 5 branches
    resets        21 measurements of 5 branches
    resetsweep   104 measurements of 5 branches
    saturate       8 measurements of 5 branches
    validloss     26 measurements of 5 branches
    workload       4 measurements of 5 branches
    LATENCY PASS: every fixed part is 12

Every fixed part is 12 cycles, two under the bound of 14, on every lane and
branch, after the first alignment, after every relock and after every reset.
The latency column is the whole count, branch delay and coarse deskew
included; Count is the number of measurements.

====  ======  ======  =====  ================  ==========
Lane  Branch  Event   Count  Latency (cycles)  Fixed part
====  ======  ======  =====  ================  ==========
0     0       first   12     80 to 111         12
0     0       relock  35     77 to 112         12
0     0       reset   37     80 to 111         12
0     1       first   12     64 to 95          12
0     1       relock  35     61 to 96          12
0     1       reset   37     64 to 95          12
0     2       first   12     48 to 79          12
0     2       relock  35     45 to 80          12
0     2       reset   37     48 to 79          12
0     3       first   12     32 to 63          12
0     3       relock  35     29 to 64          12
0     3       reset   37     32 to 63          12
0     4       first   12     16 to 47          12
0     4       relock  35     13 to 48          12
0     4       reset   37     16 to 47          12
1     0       first   12     80 to 102         12
1     0       relock  35     77 to 105         12
1     0       reset   37     84 to 92          12
1     1       first   12     64 to 86          12
1     1       relock  35     61 to 89          12
1     1       reset   37     68 to 76          12
1     2       first   12     48 to 70          12
1     2       relock  35     45 to 73          12
1     2       reset   37     52 to 60          12
1     3       first   12     32 to 54          12
1     3       relock  35     29 to 57          12
1     3       reset   37     36 to 44          12
1     4       first   12     16 to 38          12
1     4       relock  35     13 to 41          12
1     4       reset   37     20 to 28          12
2     0       first   12     80 to 109         12
2     0       relock  32     80 to 108         12
2     0       reset   38     81 to 109         12
2     1       first   12     64 to 93          12
2     1       relock  32     64 to 92          12
2     1       reset   38     65 to 93          12
2     2       first   12     48 to 77          12
2     2       relock  32     48 to 76          12
2     2       reset   38     49 to 77          12
2     3       first   12     32 to 61          12
2     3       relock  32     32 to 60          12
2     3       reset   38     33 to 61          12
2     4       first   12     16 to 45          12
2     4       relock  32     16 to 44          12
2     4       reset   38     17 to 45          12
3     0       first   12     80 to 103         12
3     0       relock  32     76 to 111         12
3     0       reset   26     80 to 103         12
3     1       first   12     64 to 87          12
3     1       relock  32     60 to 95          12
3     1       reset   26     64 to 87          12
3     2       first   12     48 to 71          12
3     2       relock  32     44 to 79          12
3     2       reset   26     48 to 71          12
3     3       first   12     32 to 55          12
3     3       relock  32     28 to 63          12
3     3       reset   26     32 to 55          12
3     4       first   12     16 to 39          12
3     4       relock  32     12 to 47          12
3     4       reset   26     16 to 39          12
====  ======  ======  =====  ================  ==========

Sign-off records one more latency figure, ``bench_fixed_latency_cycles``
(16.6 for both levels in ``runs/signoff.csv``). It is not sign-off's own
measure. The relock run of the top bench (``+test=relock``) prints it at its
end as ``FIGURE fixed_latency_cycles`` (``tb/rdi_top_tb.sv``), and sign-off
takes it from that log. The bench measures it on lane 0 from the lane edge
that captures an aligned cycle to the east register, in core cycles, less
the deskew and the longest branch delay (64 cycles). It therefore holds the
lane stages ahead of the elastic buffer and the buffer occupancy as well as
the fixed part above, so it is not the count of this record. The bench fails
the run if this latency exceeds 24 cycles on any lane or moves by more than
0.002 cycles at a relock. The record check of every sign-off run made without ``--record``
compares it with ``runs/signoff.csv`` within 2%, and it read 16.6 against
16.6 at both levels in the plain and ``--release`` runs of release 1.0.
``scripts/latency.py`` reads the ``LATENCY`` lines only.

2. Routed partition netlist
===========================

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
