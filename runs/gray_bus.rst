.. ==========================================================================
.. gray_bus.rst : Gray-bus delay and skew, release 1.0 databases
.. ==========================================================================

=====================================
Gray buses on the release 1.0 layout
=====================================

The design has four Gray buses, the write pointers of the elastic buffers, one
in each partition copy. Each is four bits wide, from ``u_eb.wptr_gray`` under
``clk_lane<l>`` to the first stage of ``u_eb.u_wptr_sync`` under ``clk_core``.
Every other ``rdi_sync`` in either level is one bit wide (the handshake
requests and acknowledges of ``u_config`` and ``u_regs``), and the reset
synchronisers are ``rdi_reset_sync``, so no other Gray bus exists. The check
judges any ``rdi_sync`` wider than one bit that it finds, at the general
bound if it is not a write pointer.

1. Limits and method
====================

The following table gives the limits, which hold at the slow corner (SS,
0.63 V, 100 C) and at the fast corner (FF, 0.77 V, 0 C).

=================================  ===========  ======
Bus                                Figure       Limit
=================================  ===========  ======
``u_lane<l>/u_eb.u_wptr_sync``     delay        250 ps
Any other Gray bus                 delay        700 ps
Every Gray bus                     skew         150 ps
=================================  ===========  ======

The delay of a bit is its late data path from the clock pin of the source
register to the D pin of the first synchroniser stage. It holds clock to
output, wire and logic, with the 1.05 late derate of ``rdi_top_func.sdc``
and the extracted parasitics of both levels. It is taken as the late arrival
at D, rise or fall, less the late arrival of the launching edge at the
source's clock pin, so neither clock tree enters it. The bus delay is the
largest over its bits, and the skew is the largest less the smallest.

The check links the top's netlist with the partition's netlist under
``u_lane0`` to ``u_lane3``, reads the top's SPEF once and the partition's
SPEF once for each copy (``read_spef -path``), and times with propagated
clocks. The run fails on a bus over either limit, on a missing write-pointer
bus or bit, and on a bit whose D is not fed from exactly one register (for a
write pointer, from ``u_eb.wptr_gray`` of the same bit and copy).

The earlier versions of the check judged the data arrival at D less the
capture clock's arrival at the first stage. That figure holds both clock
insertions and was negative on every bus, and the data path was printed but
not judged. Its failing case broke the skew only.

2. Release 1.0 run
==================

Run: release 1.0 databases, commit 127fc4e build, script from the working
tree. The recipes of ``make CHECK_SOURCE=signoff gray-bus gray-bus-fails``
were run with the netlists and SPEF of both levels' sign-off runs and the
partition's platform settings from that build. Both corners passed::

    PASS gray_bus func slow: delay/skew u_lane0/u_eb.u_wptr_sync 163.7/50.5 ps, u_lane1/u_eb.u_wptr_sync 163.7/50.5 ps, u_lane2/u_eb.u_wptr_sync 163.7/50.5 ps, u_lane3/u_eb.u_wptr_sync 163.7/50.5 ps
    PASS gray_bus func fast: delay/skew u_lane0/u_eb.u_wptr_sync 75.0/21.9 ps, u_lane1/u_eb.u_wptr_sync 75.0/21.9 ps, u_lane2/u_eb.u_wptr_sync 75.0/21.9 ps, u_lane3/u_eb.u_wptr_sync 75.0/21.9 ps

The following table gives each bit's delay in ps. The four copies agree to
0.1 ps, because the paths lie inside the hardened partition and the clock
arrivals cancel.

=====  ==========================  =======  =======
Bit    Source                      SS       FF
=====  ==========================  =======  =======
0      ``u_eb.wptr_gray[0]_reg``   163.7    75.0
1      ``u_eb.wptr_gray[1]_reg``   113.2    53.1
2      ``u_eb.wptr_gray[2]_reg``   117.5    54.7
3      ``u_eb.wptr_gray[3]_reg``   113.9    53.5
=====  ==========================  =======  =======

Bit 0 sets both the delay and the skew. Its register's QN net carries
6.72 fF against 1.2 to 1.5 fF on the other bits, which gives 134.8 ps clock
to output at SS against 94 to 98 ps::

    2    6.72   95.98  134.76  359.26 v u_lane0/u_eb.wptr_gray[0]_reg/QN (SDFHx1_ASAP7_75t_R)
    2    1.18   36.54   94.06  318.51 v u_lane0/u_eb.wptr_gray[1]_reg/QN (SDFHx1_ASAP7_75t_R)

The following table gives each bus against its limits, the same for all four
copies.

==============================  ======  =====  =====  ======  =====  =======
Bus                             Corner  Delay  Limit  Skew    Limit  Verdict
==============================  ======  =====  =====  ======  =====  =======
``u_lane<l>/u_eb.u_wptr_sync``  SS      163.7  250    50.5    150    PASS
``u_lane<l>/u_eb.u_wptr_sync``  FF      75.0   250    21.9    150    PASS
==============================  ======  =====  =====  ======  =====  =======

The following table compares the figures of the earlier check on the same
databases with the new ones. The earlier SS figures were reproduced with the
committed script, and the earlier FF figures are those of the build's own
``checks/gray_bus_func_fast.txt``.

======  ======================  ===========  =====================  ==========
Corner  Earlier delay           Earlier      New delay              New skew
                                skew
======  ======================  ===========  =====================  ==========
SS      -18.9 to -21.4 ps       50.4 ps      163.7 ps (all four)    50.5 ps
FF      -66.4 to -68.3 ps       21.7 ps      75.0 ps (all four)     21.9 ps
======  ======================  ===========  =====================  ==========

The write pointers keep 86.3 ps of margin to 250 ps at SS.

3. Failing cases
================

Both cases run at SS in ``make gray-bus-fails`` and were run with the inputs
of section 2. The following table lists them.

==============================  ================================  ==============
Case                            Change                            Misses
==============================  ================================  ==============
``gray_bus_slow_bit.sdc``       clock to output of lane 2's bit   delay and skew
                                1 set to 300 ps
``gray_bus_slow_bus.sdc``       last wire into every first-stage  delay only
                                D of lane 1 set to 300 ps
==============================  ================================  ==============

Both failed as they must::

    FAIL gray_bus func slow: missed u_lane2/u_eb.u_wptr_sync delay, u_lane2/u_eb.u_wptr_sync skew; ... u_lane2/u_eb.u_wptr_sync 334.1/220.2 ps ...
    FAIL gray_bus func slow: missed u_lane1/u_eb.u_wptr_sync delay; ... u_lane1/u_eb.u_wptr_sync 478.7/50.5 ps ...

The assigned wire delay is derated like any other, so lane 1 gains 315 ps on
every bit and its skew stays at 50.5 ps. On a write pointer a skew over
150 ps at SS always comes with a delay over 250 ps, because the fastest bit
takes 113.2 ps, so the skew case cannot miss the skew alone.

4. Not checked
==============

The SS, TT and FF SPEF of each level are the same file, one extraction, so
the corners differ only by their cell libraries. The early data path is not
judged. A bus at the general 700 ps bound exists only in principle, so that
bound has not been seen to fail. The refusals for a missing bus and a missing
bit were each seen once on copies of the partition's netlist with the first
stages renamed, without SPEF, and are not committed cases::

    FAIL gray_bus func slow: u_lane0/u_eb.u_wptr_sync has first-stage bits {0 1 2}, expected {0 1 2 3}
    FAIL gray_bus func slow: no write-pointer synchroniser found in u_lane0

A bit fed from more than one register, or from no register, has not been
seen to fail. No run was made on the placed stand-ins or with ideal clocks.
