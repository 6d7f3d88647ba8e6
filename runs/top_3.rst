.. ==========================================================================
.. top_3.rst : top clock-tree and routing trials on the first routed views
.. ==========================================================================

==================================================
top-3: rdi_top trials on the lane-3 partition views
==================================================

These runs placed the top on RTL 1a9d33c and, from 03:30 on, on the views of
the routed partition lane-3, and carried it through the new clock-tree stage
and global routing. They were trials, each stopped once it had shown its
cause, and none reached GDS.

1. Placement and the crowding at the bank edge
==============================================

Placed on the views from the placed partition, the top's own cells crowd
into a strip along the bank column's pin edge, as the review of the first
placement noted. A global route of that placement (``make top-route-probe``)
found no reason to move them::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M3             2168511        269897           12.45%             0 /  0 /  0
    Total          9966463        907286            9.10%             0 /  0 /  0

2. Clock tree on views with the partition's own tree
====================================================

With the routed views, the partition's clk_core pins carry 140 to 161 ps of
internal insertion at the slow corner and 93 to 106 ps at the fast corner.
``flow/top/lane_insertion.py`` now reads these figures from the views, and the
tree aims each partition pin that much early. The first tree failed in hold
repair::

    [INFO RSZ-0032] Inserted 14210 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The misses sat on the partitions' lane inputs (``u_lane0/lane_hard[0]``,
required 133.6 ps, arrival 31.4 ps). The lane data reaches each partition pin
with its clock, while the capture registers sit behind the partition's lane
tree (review row R29). The top's flow now leaves these pins to a fix inside the
partition, and sign-off times them in full.

Two other faults were found on the way.

* Ideal latency on the top's register pins, meant to stand for the partition
  insertion before the tree, made OpenSTA carry the unbuffered clock net's
  slew (10.6 ns) to every register. It was removed, and the flow SDC gives
  ideal clocks a 30 ps leaf slew instead.
* The ``clk_scan`` port net reached the four partitions over 400 um with a
  644 ps slew. It now has a buffered trunk of its own, 68 ps at the pins.

The placement summary still reads a setup WNS of about -12 ns at the slow
corner. A fresh session on the same database reads -1.5 ns, on a reset
buffer chain that the tree stage's repair clears. The in-session figure
follows the lifting of ``test_mode`` around the design repair and was not
traced further.

3. Global route and the first detailed-route trial
==================================================

After the tree the top routed globally at 9.51% usage with no overflow, and
setup +17.9 ps and hold +10.0 ps on routed estimates. The first detailed-route
pass reached 50% in 12 min 43 s on 4 threads, with 2,321 violations, and was
stopped to free the cores for the run on the final partition views (top-4).

==========================  ================  =================
Figure                      top-2 (placed)    top-3 (grt trial)
==========================  ================  =================
Setup WNS, SS               +68.0 ps          +17.9 ps
Hold WNS, FF                -2.3 ps (ideal)   +10.0 ps
Global-route usage          --                9.51%
Overflow                    0                 0
==========================  ================  =================
