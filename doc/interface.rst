.. ==========================================================================
.. interface.rst : Purleywood-RDI ports, registers and ordering rules
.. ==========================================================================

===============================
Purleywood-RDI interface
===============================

1. Top-level ports
==================

``rdi_top`` has 4,383 pins. The lane buses and clocks enter on the west edge in
lane order, each facing its partition, and the outputs leave on the east edge in
the same order. The register port is on the north edge, and the core,
management and scan clocks enter on the south edge. The ports of lane ``l`` are
timed against ``clk_lane<l>``, the east ports against ``clk_core`` and the
register port against ``clk_mgmt``. The bit order within the data buses is given
in the specification, section 3.

The following table lists the ports. A name containing ``<l>`` stands for four
ports, one for each lane.

===================  ===  =====  ===============  =====  ==================================
Port                 Dir  Width  Clock            Side   Function
===================  ===  =====  ===============  =====  ==================================
``clk_lane<l>``      in   1      --               west   lane ``l`` clock
``rst_lane<l>_n``    in   1      async            west   lane ``l`` reset, active low
``lane<l>_valid``    in   1      ``clk_lane<l>``  west   the lane cycle carries data
``lane<l>_hard``     in   200    ``clk_lane<l>``  west   hard bits
``lane<l>_mdiff``    in   600    ``clk_lane<l>``  west   metric differences
``rs<l>_sym``        out  200    ``clk_core``     east   symbols of lane ``l``
``rs<l>_rel``        out  60     ``clk_core``     east   reliabilities of lane ``l``
``rs_valid``         out  4      ``clk_core``     east   bit ``l`` high while lane ``l`` is
                                                         valid and aligned
``rs_frame``         out  1      ``clk_core``     east   marker symbol 0 at symbol 0
``reg_req``          in   1      ``clk_mgmt``     north  request
``reg_write``        in   1      ``clk_mgmt``     north  high for a write, low for a read
``reg_addr``         in   12     ``clk_mgmt``     north  byte address
``reg_wdata``        in   32     ``clk_mgmt``     north  write data
``reg_ack``          out  1      ``clk_mgmt``     north  acknowledge, one cycle a request
``reg_rdata``        out  32     ``clk_mgmt``     north  read data while ``reg_ack`` is
                                                         high, zero in the acknowledge
                                                         cycle of a write and otherwise
``clk_core``         in   1      --               south  core clock
``clk_mgmt``         in   1      --               south  management clock
``clk_scan``         in   1      --               south  scan clock
``rst_core_n``       in   1      async            south  core reset, active low
``rst_mgmt_n``       in   1      async            south  management reset, active low
``test_mode``        in   1      static           south  selects ``clk_scan``, holds the
                                                         reset synchronisers inactive
``scan_en``          in   1      ``clk_scan``     south  scan shift enable
``scan_in``          in   20     ``clk_scan``     south  chain inputs, bits ``4l+3:4l`` to
                                                         lane ``l``, 19:16 to the top
``scan_out``         out  20     ``clk_scan``     south  chain outputs, in the order of
                                                         ``scan_in``
===================  ===  =====  ===============  =====  ==================================

2. Partition ports
==================

``rdi_lane`` has 1,270 pins, 803 on its west edge and 467 on its east edge.
Every east port is in the core domain and is driven from or captured by a
register.

The following table lists the ports of ``rdi_lane``.

========================  ===  =====  ======  ====  ========================================
Port                      Dir  Width  Clock   Side  Function
========================  ===  =====  ======  ====  ========================================
``clk_lane``              in   1      --      west  lane clock
``rst_lane_n``            in   1      async   west  lane reset, active low
``lane_valid``            in   1      lane    west  this lane cycle carries data
``lane_hard``             in   200    lane    west  hard bits
``lane_mdiff``            in   600    lane    west  metric differences
``clk_core``              in   1      --      east  core clock
``rst_core_n``            in   1      async   east  core reset, active low
``frame_phase``           in   2      core    east  phase of the current core cycle
``config_valid``          in   1      core    east  the configuration below is loaded
``config_marker_period``  in   12     core    east  ``MARKER_PERIOD``
``config_lock_good``      in   2      core    east  ``LOCK_GOOD``
``config_lock_bad``       in   2      core    east  ``LOCK_BAD``
``config_remainder``      in   2      core    east  deskew remainder ``m``
``config_aligned``        in   1      core    east  slices may be marked valid
``pack_word``             out  416    core    east  word 0 in bits 207:0, word 1 above
``pack_flags``            out  12     core    east  3:0 word 0 valid, 7:4 word 0 marker
                                                    (branch 0 only), 11:8 word 1 valid
``pack_marker``           out  1      core    east  the read register held a running, valid,
                                                    locked entry one cycle before, and that
                                                    entry carried the marker flag
``status_running``        out  1      core    east  the read side is running
``status_locked``         out  1      core    east  lock bit of the entry in the read
                                                    register (0 while not running)
``status_slip``           out  1      core    east  one-cycle pulse for each slip
``clk_scan``              in   1      --      east  scan clock
``test_mode``             in   1      static  east  selects ``clk_scan``, holds resets off
``scan_en``               in   1      scan    east  scan shift enable
``scan_in``               in   4      scan    east  scan chain inputs
``scan_out``              out  4      scan    east  scan chain outputs (0 until scan is
                                                    stitched)
========================  ===  =====  ======  ====  ========================================

3. Registers
============

3.1 Register map
----------------

Registers are reached through the register port (specification, section
7.1). The side of a register decides how it is served:

* ``mgmt`` registers are held in the register block. A request first high in
  ``clk_mgmt`` cycle ``n`` is acknowledged in cycle ``n + 2``.
* ``cfg`` registers are held in the register block and copied to the core by the
  configuration crossing (specification, section 7.3). A read is acknowledged
  as a ``mgmt`` register's.
* ``core`` registers are held in the core and reached through the command
  crossing (specification, section 7.4).

The following table lists the registers. Offsets are byte addresses, and
``<l>`` is the lane number, 0 to 3.

==========  ===================  ======  ====  ==========  ============================
Offset      Name                 Access  Side  Default     Fields
==========  ===================  ======  ====  ==========  ============================
0x000       ``ID``               RO      mgmt  0x52444931  constant
0x004       ``SCRATCH``          RW      mgmt  0           31:0
0x010       ``MARKER_PERIOD``    RW      cfg   1024        11:0, a value under 128 is
                                                           stored as 128
0x014       ``LOCK_CONFIG``      RW      cfg   0x21        1:0 ``LOCK_GOOD``, 5:4
                                                           ``LOCK_BAD``
0x020       ``CONTROL``          WO      core  --          0 ``REALIGN``
0x024       ``STATUS``           RO      core  0           3:0 locked, 7:4 running,
                                                           11:8 aligned, 12 deskew
                                                           error, 13 reference valid
0x028       ``DESKEW_ERRORS``    RC      core  0           15:0
0x030 + 4l  ``DESKEW<l>``        RO      core  0           5:0 ``d`` of lane ``l``
0x040 + 4l  ``SLIP_COUNT<l>``    RC      core  0           15:0
0x050 + 4l  ``LOCK_LOSS<l>``     RC      core  0           15:0
==========  ===================  ======  ====  ==========  ============================

3.2 Access rules
----------------

* Access RC is read-only with a write of any value clearing the counter.
* Counters saturate at 0xFFFF.
* ``DESKEW_ERRORS`` counts deskew errors. A ``REALIGN`` is not counted.
* ``SLIP_COUNT<l>`` counts the slips of lane ``l``.
* ``LOCK_LOSS<l>`` counts falling edges of ``status_locked`` of lane ``l`` in
  cycles in which its read side is still running. A slip, which stops the read
  side, counts only in ``SLIP_COUNT<l>``, and a lane reset counts in neither.
* ``STATUS`` bit 13 is high while at least one lane is aligned. ``DESKEW<l>``
  keeps the last ``d`` of lane ``l`` after it loses its alignment. A relock
  that needs more than 38 leaves ``DESKEW<l>`` unchanged. Bits that no table
  lists read 0.
* A read of ``CONTROL`` returns 0.
* A configuration register (side ``cfg``) reads back the management-side value
  at once. Its write is acknowledged once a transfer that started after the
  write has delivered the value to the core.
* The deskew error bit of ``STATUS`` is set by a failed alignment and cleared by
  the next successful one.

4. Resets seen at the ports
===========================

Each reset acts on its own domain as the specification describes in section
2.3, which also gives the minimum reset lengths. When assertion and release
reach the logic is given in section 2.2 of the specification.

The following table gives what is seen at the ports during and after each
reset.

+-------------------+----------------------------------------------+----------------------------------------------+
| Reset             | While asserted                               | After release                                |
+===================+==============================================+==============================================+
| ``rst_lane<l>_n`` | The inputs of lane ``l`` are ignored, and    | Lane ``l`` fetches its configuration again,  |
|                   | ``rs_valid[l]`` is low from the sixth        | searches, locks, and is aligned at a marker  |
|                   | ``clk_core`` edge after ``rst_lane<l>_n``    | once its hold-off has expired.               |
|                   | falls (the seventh if the synchroniser       | ``rs_valid[l]`` rises when all five branches |
|                   | resolves late). The locked, running and      | carry data written after the alignment. This |
|                   | aligned bits of lane ``l`` in ``STATUS`` are | holds after one restart of the lane's buffer |
|                   | low. The other lanes, the banks and the      | since the last first alignment. Wander in    |
|                   | register block are not disturbed.            | one direction over several restarts can need |
|                   |                                              | a ``d`` outside 0 to 38, and the deskew      |
|                   |                                              | error then realigns every lane               |
|                   |                                              | (specification 6.7).                         |
+-------------------+----------------------------------------------+----------------------------------------------+
| ``rst_core_n``    | Every core register of both levels is        | Core-side registers read 0. The              |
|                   | cleared, so every east output is zero.       | configuration is sent to the core again, and |
|                   | Accesses to core-side registers are not      | core-side accesses are acknowledged once it  |
|                   | acknowledged.                                | has arrived. The next alignment is a first   |
|                   |                                              | alignment, after the hold-off of 128 cycles. |
+-------------------+----------------------------------------------+----------------------------------------------+
| ``rst_mgmt_n``    | ``reg_ack`` is low and a waiting access is   | Every management-side register holds its     |
|                   | dropped. Traffic flows on. An access seen    | default, and the defaults are sent to the    |
|                   | before the reset reaches the register block  | core and on to the lanes. Traffic keeps      |
|                   | (specification 2.2) can still be             | flowing unless the defaults differ from the  |
|                   | acknowledged.                                | values in use.                               |
+-------------------+----------------------------------------------+----------------------------------------------+

5. Where requests meet
======================

The following table gives the outcome wherever two requests can meet on one
address or resource. Where the order is free, the testbench must accept either
order. The Rule column gives the section that fixes each outcome, in this
document or in the specification, and the design review row where one applies.
The entry "stated here" marks a rule that only this table gives. Every row is
fixed.

+----------------------------+----------------------------------------------------------------+--------------------+
| Requests that meet         | Outcome                                                        | Rule               |
+============================+================================================================+====================+
| Two register requests      | They never meet. The register port serves one request at a     | specification 7.1  |
|                            | time, in order, and the next request may start in the cycle    |                    |
|                            | after ``reg_ack``.                                             |                    |
+----------------------------+----------------------------------------------------------------+--------------------+
| Counter event and clearing | The counter becomes 1. This holds also for a counter standing  | stated here        |
| write in one core cycle    | at 0xFFFF.                                                     |                    |
+----------------------------+----------------------------------------------------------------+--------------------+
| Counter event on a         | The counter stays at 0xFFFF.                                   | section 3.2        |
| saturated counter          |                                                                |                    |
+----------------------------+----------------------------------------------------------------+--------------------+
| Counter read and counter   | The read returns the counter's value from before the event of  | specification 7.4, |
| event in one core cycle    | that cycle.                                                    | review R23         |
+----------------------------+----------------------------------------------------------------+--------------------+
| Configuration write and a  | The register reads back the new value at once. The transfer in | section 3.2        |
| management-to-core         | progress carries the old value, and the write is acknowledged  |                    |
| transfer in progress       | when a transfer that started after it has delivered the new    |                    |
|                            | value.                                                         |                    |
+----------------------------+----------------------------------------------------------------+--------------------+
| Configuration change and a | Each lane that is out of reset has copied the new values       | specification 5.2, |
| locked or aligned lane     | before the write is acknowledged. A new ``MARKER_PERIOD``      | 5.3 and 6.7,       |
|                            | takes effect in a lane at its next expected marker cycle, and  | review R15         |
|                            | the period in progress ends at its old length. The deskew      |                    |
|                            | counter wraps to 0 at the first cycle in which it is at or     |                    |
|                            | above the new ``P - 1``. A change of period while lanes are    |                    |
|                            | aligned is not hitless, and a lane whose markers then arrive   |                    |
|                            | away from their expected count loses its alignment and         |                    |
|                            | realigns. A lowered ``LOCK_GOOD`` or ``LOCK_BAD`` applies at   |                    |
|                            | the next expected marker cycle and keeps the count in          |                    |
|                            | progress: a lane in ``VERIFY`` that has counted at least       |                    |
|                            | ``LOCK_GOOD`` good markers locks on the next hit, and a locked |                    |
|                            | lane that has counted at least ``LOCK_BAD`` misses loses lock  |                    |
|                            | on the next miss.                                              |                    |
+----------------------------+----------------------------------------------------------------+--------------------+
| Core reset and a pending   | No acknowledge while the core is in reset or waiting for its   | specification 2.3  |
| access to a core-side      | configuration. The access is then performed and acknowledged.  | and 7.4, review    |
| register                   | An access that the core had performed before the reset, but    | R18                |
|                            | whose acknowledge had not yet crossed, is performed again. A   |                    |
|                            | read therefore returns the value from before or after the      |                    |
|                            | reset, and the testbench must accept either. A clearing write  |                    |
|                            | or a ``REALIGN`` performed again acts on the state after the   |                    |
|                            | reset.                                                         |                    |
+----------------------------+----------------------------------------------------------------+--------------------+
| Core reset and a pending   | The write is acknowledged once a transfer that started after   | section 3.2        |
| configuration write        | it has delivered the value to the core, after the reset.       |                    |
+----------------------------+----------------------------------------------------------------+--------------------+
| Core reset and the         | The lanes keep their last valid configuration until the core   | specification 5.3, |
| lane-side configuration    | has its own again.                                             | review R16         |
+----------------------------+----------------------------------------------------------------+--------------------+
| Management reset and a     | The access is dropped without an acknowledge. A pending        | specification 2.3, |
| pending access             | configuration write is lost with the other management-side     | review R17         |
|                            | values. A pending access to a core-side register may or may    |                    |
|                            | not have been performed in the core. A request that is still   |                    |
|                            | high when the reset ends is served as a new request.           |                    |
+----------------------------+----------------------------------------------------------------+--------------------+
| Management reset and a     | The holding register has no reset, so the core takes the whole | specification 7.3  |
| management-to-core         | word in it or nothing. The next transfer carries the defaults. |                    |
| transfer                   |                                                                |                    |
+----------------------------+----------------------------------------------------------------+--------------------+
| Request in the first       | ``reg_ack`` stays low until the register block's reset is      | specification 2.2  |
| cycles after a reset ends  | released, on the fourth or fifth ``clk_mgmt`` edge after       | and 7.1            |
|                            | ``rst_mgmt_n`` rises, and a request held meanwhile is served   |                    |
|                            | then. After a core reset a core-side access is acknowledged    |                    |
|                            | once the configuration has arrived.                            |                    |
+----------------------------+----------------------------------------------------------------+--------------------+
| ``REALIGN`` and an         | Every lane loses its alignment and starts its hold-off as at a | specification 6.7, |
| alignment                  | deskew error, but nothing is counted and the deskew error bit  | review R22         |
|                            | is left as it is. The next alignment is a first alignment.     |                    |
|                            | ``REALIGN`` wins over an alignment decided in its cycle, and   |                    |
|                            | that lane ends unaligned. A first-alignment set being recorded |                    |
|                            | is discarded, and recording starts again when all four lanes   |                    |
|                            | are ready.                                                     |                    |
+----------------------------+----------------------------------------------------------------+--------------------+
| Markers of two lanes in    | Each marker is handled in that cycle, and the order between    | specification 6.7, |
| one cycle at deskew        | lanes is free. At a first alignment both record the same       | review R21         |
| control                    | count. When running, a lane needing more deskew than a relock  |                    |
|                            | allows removes every lane's alignment, including one that the  |                    |
|                            | other marker would have aligned. At most one deskew error is   |                    |
|                            | counted in a cycle, and ``DESKEW_ERRORS`` adds 1.              |                    |
+----------------------------+----------------------------------------------------------------+--------------------+
| Lane reset and a           | The lane copy becomes invalid and the lane's acknowledge       | specification 5.3  |
| core-to-lane transfer      | falls. The core side is not reset and carries on. The first    |                    |
|                            | transfer completed after the lane leaves reset loads the copy, |                    |
|                            | and marker search waits until then.                            |                    |
+----------------------------+----------------------------------------------------------------+--------------------+
| Lane reset and traffic     | Lane ``l`` stops and ``rs_valid[l]`` falls. The other lanes,   | section 3.2,       |
|                            | the banks and the register block are not disturbed. Neither    | specification 2.3  |
|                            | ``SLIP_COUNT<l>`` nor ``LOCK_LOSS<l>`` counts.                 | and 5.4, review    |
|                            |                                                                | R20                |
+----------------------------+----------------------------------------------------------------+--------------------+
| Slip of an aligned lane    | ``status_slip`` pulses, ``SLIP_COUNT<l>`` counts one, the lane | section 3.2,       |
|                            | stops being ready, loses its alignment and starts its          | specification 5.4  |
|                            | hold-off, and ``rs_valid[l]`` falls. ``LOCK_LOSS<l>`` does not | and 6.7, review    |
|                            | count.                                                         | R20                |
+----------------------------+----------------------------------------------------------------+--------------------+
| Bank accesses of one lane  | No bank is accessed twice in one cycle at any deskew, because  | specification 6.3  |
|                            | every access keeps its slot.                                   |                    |
+----------------------------+----------------------------------------------------------------+--------------------+
