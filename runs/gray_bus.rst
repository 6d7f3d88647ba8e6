.. ==========================================================================
.. gray_bus.rst : Gray-bus delay and skew on the routed top-6, top-8 and top-9
.. ==========================================================================

=========================================
Gray buses on the routed layout (top-6)
=========================================

Every multi-bit ``rdi_sync`` carries a Gray-coded bus. In the routed block
these are the four write pointers of the elastic buffers, one in each
partition copy, each four bits wide from ``u_eb.wptr_gray`` under
``clk_lane<l>`` to the first stage of ``u_eb.u_wptr_sync`` under
``clk_core``. The general limits are 150 ps of bit-to-bit skew and 700 ps of
delay. A write pointer is held to 250 ps of delay, because its delay enters
the elastic buffer's fill window.

Run: ``make -k CHECK_SOURCE=signoff project-checks`` on the netlists and
SPEF of the top-6 sign-off run (``signoff run signoff/rdi_top.toml
--record``, clean checkout at c2e0dcf) and of the lane-5 sign-off run
repeated in the same checkout, with the four partition copies linked into
the top. Both corners passed::

    PASS gray_bus func slow: delay/skew u_lane0/u_eb.u_wptr_sync -27.7/50.4 ps, u_lane1/u_eb.u_wptr_sync -27.6/50.4 ps, u_lane2/u_eb.u_wptr_sync -29.2/50.4 ps, u_lane3/u_eb.u_wptr_sync -24.2/50.4 ps
    PASS gray_bus func fast: delay/skew u_lane0/u_eb.u_wptr_sync -74.1/21.7 ps, u_lane1/u_eb.u_wptr_sync -74.1/21.7 ps, u_lane2/u_eb.u_wptr_sync -75.2/21.7 ps, u_lane3/u_eb.u_wptr_sync -71.0/21.7 ps

1. Figures
==========

Delay is the data arrival at the first synchroniser stage less the capture
clock's arrival at that flop, so it holds both clock insertions. The late
delay takes the late data against the early capture clock, and the early
delay the reverse. Skew is the larger spread over a bus's bits of the late
or of the early delays. A negative delay means the bit settles before the
capture clock reaches the flop. The following table gives every bit at the
slow corner (SS, 0.63 V, 100 C) and the fast corner (FF, 0.77 V, 0 C), in ps.

===========  ===  =======  =======  =======  =======
Bus          Bit  Late SS  Early    Late FF  Early
                           SS                FF
===========  ===  =======  =======  =======  =======
``u_lane0``  0    -27.7    -147.6   -74.1    -147.5
``u_lane0``  1    -78.1    -196.7   -95.8    -166.4
``u_lane0``  2    -74.1    -192.7   -94.4    -164.7
``u_lane0``  3    -77.1    -195.7   -95.2    -165.7
``u_lane1``  0    -27.6    -147.5   -74.1    -147.4
``u_lane1``  1    -78.0    -196.6   -95.8    -166.3
``u_lane1``  2    -73.9    -192.5   -94.3    -164.6
``u_lane1``  3    -77.0    -195.6   -95.2    -165.7
``u_lane2``  0    -29.2    -149.2   -75.2    -148.6
``u_lane2``  1    -79.6    -198.2   -96.9    -167.5
``u_lane2``  2    -75.5    -194.2   -95.5    -165.9
``u_lane2``  3    -78.6    -197.2   -96.3    -166.9
``u_lane3``  0    -24.2    -143.7   -71.0    -144.1
``u_lane3``  1    -74.6    -192.7   -92.8    -163.0
``u_lane3``  2    -70.5    -188.7   -91.3    -161.3
``u_lane3``  3    -73.6    -191.8   -92.1    -162.3
===========  ===  =======  =======  =======  =======

The following table gives each bus against its limits.

===========  ========  =======  ========  =======  ============
Bus          Delay SS  Skew SS  Delay FF  Skew FF  Limits
===========  ========  =======  ========  =======  ============
``u_lane0``  -27.7     50.4     -74.1     21.7     250, 150 ps
``u_lane1``  -27.6     50.4     -74.1     21.7     250, 150 ps
``u_lane2``  -29.2     50.4     -75.2     21.7     250, 150 ps
``u_lane3``  -24.2     50.4     -71.0     21.7     250, 150 ps
===========  ========  =======  ========  =======  ============

Each bus lies inside one partition copy, so the four differ only by the
clock arrivals at their copy's pins. Bit 0 is the slowest bit in every bus
and sets the skew. The check's failing case (``make CHECK_SOURCE=signoff
gray-bus-fails``, one pointer bit launched from a slow register in lane 2)
was run on the same inputs and failed as it must::

    FAIL gray_bus func slow: missed u_lane2/u_eb.u_wptr_sync; ... u_lane2/u_eb.u_wptr_sync 141.3/220.0 ps ...

2. The signed-off top-8
=======================

``make -k -j 4 CHECK_SOURCE=signoff project-checks`` on the netlists and SPEF
of the top-8 sign-off run (``top_8.rst``) and lane-5's, linked the same way,
passed at both corners. The buses lie inside the partitions, which are
unchanged; the delays moved with the clock arrivals at the partition pins,
and the skews are as in section 1. The per-bit table above is top-6's::

    PASS gray_bus func slow: delay/skew u_lane0/u_eb.u_wptr_sync -19.7/50.4 ps, u_lane1/u_eb.u_wptr_sync -19.0/50.4 ps, u_lane2/u_eb.u_wptr_sync -21.3/50.4 ps, u_lane3/u_eb.u_wptr_sync -18.8/50.4 ps
    PASS gray_bus func fast: delay/skew u_lane0/u_eb.u_wptr_sync -67.2/21.7 ps, u_lane1/u_eb.u_wptr_sync -66.5/21.7 ps, u_lane2/u_eb.u_wptr_sync -68.2/21.7 ps, u_lane3/u_eb.u_wptr_sync -66.3/21.7 ps

The failing case, run on the same inputs, failed as it must::

    FAIL gray_bus func slow: missed u_lane2/u_eb.u_wptr_sync; ... u_lane2/u_eb.u_wptr_sync 149.2/220.0 ps ...

3. The signed-off top-9
=======================

``make -k -j 4 CHECK_SOURCE=signoff project-checks`` on the netlists and
SPEF of the top-9 sign-off run (``top_9.rst``, flow 3571a39) and lane-5's,
linked the same way, passed at both corners::

    PASS gray_bus func slow: delay/skew u_lane0/u_eb.u_wptr_sync -20.0/50.4 ps, u_lane1/u_eb.u_wptr_sync -19.7/50.4 ps, u_lane2/u_eb.u_wptr_sync -21.4/50.4 ps, u_lane3/u_eb.u_wptr_sync -18.9/50.4 ps
    PASS gray_bus func fast: delay/skew u_lane0/u_eb.u_wptr_sync -67.3/21.7 ps, u_lane1/u_eb.u_wptr_sync -67.2/21.7 ps, u_lane2/u_eb.u_wptr_sync -68.3/21.7 ps, u_lane3/u_eb.u_wptr_sync -66.4/21.7 ps

Every bit, in ps, as the check wrote it (``build/checks/gray_bus_func_slow.txt``
and ``gray_bus_func_fast.txt``), with the terms of section 1:

===========  ===  =======  =======  =======  =======
Bus          Bit  Late SS  Early    Late FF  Early
                           SS                FF
===========  ===  =======  =======  =======  =======
``u_lane0``  0    -20.0    -139.0   -67.3    -139.9
``u_lane0``  1    -70.4    -188.0   -89.1    -158.8
``u_lane0``  2    -66.3    -184.0   -87.6    -157.1
``u_lane0``  3    -69.4    -187.1   -88.4    -158.2
``u_lane1``  0    -19.7    -138.7   -67.2    -139.7
``u_lane1``  1    -70.2    -187.8   -88.9    -158.6
``u_lane1``  2    -66.1    -183.7   -87.4    -156.9
``u_lane1``  3    -69.2    -186.8   -88.2    -158.0
``u_lane2``  0    -21.4    -140.5   -68.3    -140.9
``u_lane2``  1    -71.9    -189.5   -90.1    -159.8
``u_lane2``  2    -67.8    -185.5   -88.6    -158.2
``u_lane2``  3    -70.9    -188.5   -89.4    -159.2
``u_lane3``  0    -18.9    -137.9   -66.4    -138.9
``u_lane3``  1    -69.4    -186.9   -88.2    -157.8
``u_lane3``  2    -65.3    -182.9   -86.7    -156.1
``u_lane3``  3    -68.4    -186.0   -87.5    -157.2
===========  ===  =======  =======  =======  =======

===========  ========  =======  ========  =======  ============
Bus          Delay SS  Skew SS  Delay FF  Skew FF  Limits
===========  ========  =======  ========  =======  ============
``u_lane0``  -20.0     50.4     -67.3     21.7     250, 150 ps
``u_lane1``  -19.7     50.4     -67.2     21.7     250, 150 ps
``u_lane2``  -21.4     50.4     -68.3     21.7     250, 150 ps
``u_lane3``  -18.9     50.4     -66.4     21.7     250, 150 ps
===========  ========  =======  ========  =======  ============

The write-pointer bound of 250 ps is the tighter of the two delay limits
(the general one is 700 ps). The failing case, run on the same inputs,
failed as it must::

    FAIL gray_bus func slow: missed u_lane2/u_eb.u_wptr_sync; ... u_lane2/u_eb.u_wptr_sync 149.1/220.0 ps ...
