.. ==========================================================================
.. specification.rst : Purleywood-RDI functional specification
.. ==========================================================================

==========================================
Purleywood-RDI functional specification
==========================================

1. Overview
===========

Purleywood-RDI receives four 212.5 Gb/s line lanes from the inner Chase
decoders, gives every 10-bit outer symbol a 3-bit reliability, locks to the
alignment markers of each lane, moves each lane into the core clock through an
elastic buffer, removes the lane-to-lane skew, and deinterleaves five branches
per lane before the outer RS decoder. Each lane cycle carries 20 symbols, so
the block delivers 4 x 20 x 10 bits per core cycle at 1.0625 GHz, 850 Gb/s of
hard bits.

The block has two levels. The lane partition ``rdi_lane`` is hardened once
and placed four times (``u_lane0`` to ``u_lane3``). The top ``rdi_top`` holds
the four partitions, the twelve ``fakeram7_64x256`` delay-line banks, their
controllers, the output registers, deskew control and the register block.

The parameter ``EB_DEPTH`` is 6 (section 5.4). It is set in ``rdi_pkg`` and
never overridden at instantiation.

2. Clocks and resets
====================

2.1 Clocks
----------

The following table lists the clocks. All lane, core and management clocks
are mutually asynchronous. The lane clocks and the core clock have the same
frequency, but their phases are arbitrary and wander.

======================  ========  ===========================================
Clock                   Period    Reaches
======================  ========  ===========================================
``clk_lane0`` .. ``3``  941 ps    capture, reliability, marker lock, elastic-
                                  buffer write side of lane ``l``
``clk_core``            941 ps    elastic-buffer read side, aligner, packer,
                                  every top datapath register, the banks
``clk_mgmt``            10 ns     register block
``clk_scan``            10 ns     every flip-flop in mode ``shift``
======================  ========  ===========================================

Each clock root passes through a clock multiplexer (``rdi_clock_mux``) in the
level that owns its registers. ``test_mode`` high selects ``clk_scan``.

The lane phase may wander by up to one lane cycle (941 ps) either way from its
value at the moment the elastic buffer starts reading. Section 5.4 derives the
buffer depth from this figure.

2.2 Reset synchronisers
-----------------------

Each domain has its own active-low asynchronous reset port. Every use of a
reset in a clock domain goes through one ``rdi_reset_sync`` in that domain.
It has two flip-flops with asynchronous clear, followed by two ordinary
flip-flops. Only the second ordinary flip-flop drives functional logic, which
uses it as a synchronous reset. Because assertion is also synchronised, a
reset that falls just before an edge can never reach some functional
registers on that edge and others on the next.

* Assertion reaches the functional logic on the second or third edge after
  the reset port falls.
* Release reaches the functional logic on the fourth or fifth edge after the
  reset port rises.
* ``test_mode`` high holds the synchroniser output inactive.

2.3 Reset domains
-----------------

The following table gives what each reset clears, the synchronisers it
passes, and its minimum length. A reset shorter than its minimum has no
specified effect. Every clock named in a row must run during the reset.

=====================  ======================================  ======================
Reset                  Clears                                  Minimum low time
=====================  ======================================  ======================
``rst_lane<l>_n``      lane ``l``: capture, reliability,       4 cycles of
                       marker lock, lane-side copy of the      ``clk_lane<l>`` and
                       configuration, both elastic-buffer      4 cycles of
                       pointers, the read side of lane ``l``   ``clk_core``
``rst_core_n``         every core register of both levels;     4 cycles of
                       both elastic-buffer pointers of         ``clk_core`` and of
                       every lane                              each ``clk_lane<l>``
``rst_mgmt_n``         register block, management-side         4 cycles of
                       configuration registers                 ``clk_mgmt``
=====================  ======================================  ======================

The minimum of 4 cycles in each named clock is derived as follows. The
asynchronous clear acts at once in every domain. The ordinary stages need up
to 3 edges to pass the assertion to the functional logic, so a reset held for
4 cycles is seen by the logic of both domains before it is released, and the
write pointer is back at zero before the read side can leave reset (release
takes at least 4 further edges).

What each reset does alone:

* ``rst_lane<l>_n`` alone. Lane ``l`` stops capturing, its marker lock
  returns to search, its lane-side configuration returns to ``invalid``, and
  both pointers of its elastic buffer return to zero. The read side of that
  lane stops (``status_running`` low), so the lane loses alignment, and
  ``rs_valid[l]`` falls. The other lanes, the banks and the register block
  are not disturbed. After release, the lane-side configuration is fetched
  again from the core before marker search starts (section 5.3).
* ``rst_core_n`` alone. Every core control register of both levels is
  cleared, and every east output of ``rdi_top`` (``rs*``) is zero from the
  fourth ``clk_core`` edge
  after the reset falls until the reset is released. Wide data registers
  (elastic-buffer entries, aligner and packer data, read holding) keep their
  contents and are marked invalid. The
  write sides of all four elastic buffers hold their pointers at zero while it
  is asserted (marker lock keeps its state). The management side is not
  reset: the configuration is resent to the core after release (section 7.3),
  and the core datapath stays held until it has arrived. Register accesses
  to core-side registers are not acknowledged until then.
* ``rst_mgmt_n`` alone. The register port stops acknowledging, every
  management-side register returns to its default, and the configuration
  defaults are then sent to the core, which forwards them to the lanes. An
  access that was waiting is dropped without an acknowledge. Traffic keeps
  flowing unless the defaults differ from the values in use.

No port accepts a transfer while the logic behind it is in reset. Lane data
is ignored while lane ``l`` is in reset, ``reg_ack`` stays low while the
register block is in reset, and the east outputs carry ``rs_valid`` low while
the core is in reset.

The core-side holding register of the core-to-lane configuration handshake
has no reset, so a core reset during a transfer cannot tear the word that a
lane takes (section 5.3).

3. Data format
==============

A lane cycle carries 200 hard bits and one 3-bit metric difference per bit.
Symbol ``s`` (0 to 19) is ``lane_hard[10s+9:10s]``. The metric of hard bit
``i`` is ``lane_mdiff[3i+2:3i]``. The reliability of symbol ``s`` is the
minimum of the ten metrics of its bits, treated as unsigned numbers.

Inside the block a symbol is 13 bits: bits 9:0 are the hard bits and bits
12:10 the reliability. A lane cycle is 20 symbols, 260 bits, symbol ``s`` at
bits ``13s+12:13s``.

After alignment, symbols ``4b`` to ``4b+3`` of a cycle belong to branch ``b``
(0 to 4). A slice is one branch's four symbols of one cycle, 52 bits, with
symbol ``i`` at bits ``13i+12:13i``. A word is four consecutive slices of one
branch, 208 bits, slice ``k`` (0 oldest) at bits ``52k+51:52k``.

At the east ports, symbol ``s`` of lane ``l`` is ``rs<l>_sym[10s+9:10s]`` with
reliability ``rs<l>_rel[3s+2:3s]``.

4. Alignment marker
===================

The alignment marker is eight consecutive symbols whose hard bits equal the
fixed pattern below, symbol 0 first. The marker may start at any symbol
offset ``o`` (0 to 19) of a lane cycle, so it may continue into the next
cycle. Markers repeat every ``P`` lane cycles, where ``P`` is the register
field ``MARKER_PERIOD`` (128 to 4095, default 1024). Reliabilities are not
compared.

The following table gives the pattern.

======  =======  ======  =======
Symbol  Value    Symbol  Value
======  =======  ======  =======
0       0x2A5    4       0x2E7
1       0x0F3    5       0x098
2       0x3C1    6       0x36D
3       0x15A    7       0x1B2
======  =======  ======  =======

5. Lane partition
=================

5.1 Pipeline
------------

The following table lists the units of ``rdi_lane`` in data-flow order.

================  =====  ==================================================
Unit              Clock  Registers and function
================  =====  ==================================================
Capture           lane   all 801 data inputs registered with no logic ahead
Reliability       lane   2 stages: minimum of 5 metrics, then of 2 halves
Marker lock       lane   2 stages: compare at 20 offsets, then lock state
Elastic buffer    both   6 entries, written every lane cycle, one read
                         register on the core side
Aligner           core   remainder delay (stage 1), rotation by offset
                         modulo 4 (stage 2), rotation by whole groups of 4
                         (stage 3)
Packer            core   a 3-slice shift register per branch and two 208-bit
                         output words
================  =====  ==================================================

The reliability and marker-lock stages run side by side, so a lane cycle is
written into the elastic buffer on the fourth ``clk_lane`` edge, counting the
edge that captures it as 1.

5.2 Marker lock
---------------

The compare stage looks at a window of two consecutive lane cycles, the
previous cycle's 20 symbols followed by the current cycle's 20. Offset ``o``
hits when window symbols ``o`` to ``o+7`` equal the pattern and
``lane_valid`` was high in both cycles.

The lock state machine has three states. It runs only while the lane-side
configuration is valid (section 5.3), and otherwise stays in ``SEARCH``.
``N_good`` is ``LOCK_GOOD + 1`` and ``N_bad`` is ``LOCK_BAD + 1``.

* ``SEARCH``. On any hit the lowest offset that hits is taken as ``o``, the
  period counter starts at 0 in this cycle, and one good marker is counted.
  With ``N_good`` of 1 the state goes straight to ``LOCKED``, otherwise to
  ``VERIFY``.
* ``VERIFY``. When the period counter is back at 0 (``P`` cycles later) the
  offset ``o`` must hit. A hit counts one more good marker and locks when
  ``N_good`` are counted. A miss returns to ``SEARCH``.
* ``LOCKED``. When the period counter is at 0, a hit at ``o`` clears the miss
  count, and a miss increments it. ``N_bad`` consecutive misses return to
  ``SEARCH`` (lock lost).

``LOCK_GOOD`` and ``LOCK_BAD`` are read only in expected marker cycles, where
the count so far is compared with the value in use in that cycle. A value
changed during a count therefore applies from the next expected marker cycle,
and the count in progress is kept. If ``LOCK_GOOD`` is lowered to or below the
good markers already counted in ``VERIFY``, the next hit at ``o`` locks. If
``LOCK_BAD`` is lowered to or below the misses already counted in ``LOCKED``,
the next miss returns to ``SEARCH``, and a hit clears the count as usual. A
raised value lengthens the count in progress. The state never changes between
expected marker cycles because of a new value.

The period counter counts lane cycles from 0 to ``P - 1``. The cycle in which
it is 0 is an expected marker cycle. A new ``MARKER_PERIOD`` takes effect at
the next expected marker cycle, so the period in progress ends at its old
length. While ``LOCKED`` every expected marker cycle carries the marker flag,
whether the marker was seen there or missed, because the marker position is
known. Because the marker can continue into the
next lane cycle, the hit is known in the cycle after the one in which the
marker starts, and that later cycle carries the marker flag.

Each elastic-buffer entry is 268 bits, as the following table shows. The
fields describe the cycle that the entry carries, after the state update of
that cycle.

=========  ======  ========================================================
Bits       Field   Meaning
=========  ======  ========================================================
259:0      data    20 symbols of 13 bits
264:260    offset  locked marker offset ``o`` (0 to 19)
265        marker  locked, and this is an expected marker cycle: the marker
                   starts in the previous entry at ``offset``
266        lock    the lane is in ``LOCKED``
267        valid   ``lane_valid`` of this cycle
=========  ======  ========================================================

5.3 Lane-side configuration
---------------------------

The marker-lock configuration (``MARKER_PERIOD``, ``LOCK_GOOD``,
``LOCK_BAD``) reaches the partition on the core-side ports ``config_*``
together with ``config_valid``. A four-phase handshake copies it into the lane
domain and runs continuously. The core side loads a holding register and
raises a request; the lane side, on the synchronised request, copies the
holding register into its own registers and raises an acknowledge. The core
side then drops the request and, after the acknowledge has fallen, starts
again. The lane side takes a copy only when its ``config_valid`` bit is set,
so after a core reset the lanes keep their last valid configuration until the
core has its own again.

After a lane reset the lane-side copy is invalid, so marker search waits until
the lane copies the next transfer. While the core has its configuration, this
happens by the tenth ``clk_lane`` edge after ``rst_lane<l>_n`` rises. Every
lane that is out of reset has copied the values of a configuration write
before the write is acknowledged.

5.4 Elastic buffer
------------------

The write side writes one entry every lane cycle, valid or not, while neither
reset is asserted in its view. It has no full test. The read side reads one
entry every core cycle once it has started. Both pointers count over 12 states
(twice ``EB_DEPTH``) and the entry index is the pointer modulo 6. The write
pointer crosses to the core as a 4-bit cyclic Gray code through a two-stage
synchroniser, from a register with no logic after it. The codes are the
middle twelve of the 4-bit reflected Gray code, so every step, the wrap
included, changes one bit.

=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
0      1      2      3      4      5      6      7      8      9      10     11
=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
0011   0010   0110   0111   0101   0100   1100   1101   1111   1110   1010   1011
=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

**Definitions.** At a read edge ``m``, let ``R`` be the number of reads before
``m`` (the read pointer), ``O`` the number of entries written before ``m`` and
not yet read, and ``F`` the fill that the read side sees: the decoded output
of the second synchroniser stage minus ``R``, modulo 12, taken as a value from
-6 to 5.

**Safe window for O.** The entry read at ``m`` was written at least one lane
cycle before ``m`` when ``O >= 2``, so its data, bounded at 700 ps, has
settled. It is not overwritten until one lane cycle after ``m`` when
``O <= EB_DEPTH - 1``. The safe window is therefore ``2 <= O <= 5`` at depth 6.

**Synchroniser lag.** The second stage at ``m`` shows the pointer sampled by
the first stage at ``m - 2``. The pointer bus is bounded at 250 ps, which with
the first stage's setup and resolution time stays under one cycle. So
``O - F`` counts the lane edges in an interval of length two cycles plus the
bus delay, which is 2 or 3, depending on phase and on how a metastable first
stage resolves.

**Wander.** A phase change of up to one lane cycle either way moves ``O`` by
at most one either way. It moves ``F`` by at most one either way too, except
in one case: when the first stage was metastable at the start and again after
exactly one full cycle of wander, resolving the other way, ``F`` can reach -1
or 3. ``O`` still stays in its safe window, so no entry is read stale or
overwritten, but a slip is declared and the lane restarts. Below one cycle
less the first stage's aperture (about 25 ps) no slip can occur.

**Start fill and window.** The read side starts when it sees ``F = S``. Then
``O`` is ``S + 2`` or ``S + 3`` at the start and lies in ``S + 1`` to
``S + 4`` under the stated wander. With ``S = 1`` this is 2 to 5, the safe
window. ``F`` stays within ``S - 1`` to ``S + 1``, that is 0 to 2, and any
``F`` in 0 to 2 gives ``O`` in 2 to 5. A slip is declared when ``F`` leaves
0 to 2.

**Depths.** The window needs ``EB_DEPTH - 2`` values of ``O`` to cover the two
lag values and one cycle of wander each way, which is 4 values. Depth 6 holds
lock. Depth 5 holds it only when the phase moves one way, and depth 4 only
when it does not move, so neither holds the stated wander, and ``EB_DEPTH``
is 6.

**Read-side rules.** While not running, at each core edge:

* ``F = 1``: read entry ``R``, advance ``R`` and start running;
* ``F = 0``: wait;
* any other ``F``: set ``R`` to the seen write pointer (``F`` becomes 0), so
  that a later ``F = 1`` starts the read.

While running, every core edge reads entry ``R`` into the read register and
advances ``R``. If ``F`` is outside 0 to 2 at that edge, the read is marked
invalid, the read side stops (slip), ``status_slip`` pulses for one cycle and
the start rules apply again from the next edge.

While ``rst_lane_n`` or ``rst_core_n`` is asserted in the view of a side, that
side holds its pointer at zero and the read side stops.

Only the twelve codes of the table occur on the pointer bus, because the
synchroniser sees either the old or the new code of a one-bit step. The
decoding of the four other codes is not specified.

5.5 Aligner
-----------

The read register holds the entry read at the last edge and a ``running``
bit. Stage 1 delays entries by ``m`` whole cycles (``config_remainder``, 0 to
3) through a three-entry shift register and a selector. Stage 2 and stage 3
rotate: with ``prev`` the entry that left stage 1 one cycle before ``cur``,
output symbol ``s`` is window symbol ``o + s`` of ``prev`` followed by
``cur``, where ``o`` is the offset field of ``cur``. The rotated cycle's
marker flag is the marker field of ``cur``, and it is valid when both
``prev`` and ``cur`` were read while running, were valid, and were locked.

5.6 Packer
----------

The packer follows the global frame phase ``frame_phase`` (section 6.2). For
each branch it keeps the last three slices, and at the end of the cycle
before the branch's write phase it loads one of the two output words with the
three kept slices and the newest slice, taken straight from the aligner
output. The following table gives what each output word holds during each
phase, which is the word that the banks capture at the end of that phase.

=====  ================  ================
Phase  ``pack_word0``    ``pack_word1``
=====  ================  ================
0      branch 0          branch 2
1      branch 4          unused
2      branch 1          branch 3
3      unused            unused
=====  ================  ================

With each word go four valid flags, one a slice. A slice is valid when the
aligner output was valid and ``config_aligned`` was high when the slice left
the aligner. Word 0 also carries four marker flags, one a slice, in phase 0
(branch 0), and zeros in the other phases. Branches 1 to 4 carry no marker
flags, because only branch 0's flag drives ``rs_frame`` and every other line
runs at a fixed delay from line b0. In an unused phase the word's flags are
zero.

5.7 Partition ports
-------------------

The ports of ``rdi_lane`` are listed in the *Purleywood-RDI interface*,
section 2.

``pack_marker`` is the measurement point for deskew. When it is high in cycle
``t``, the aligner output carries the marker cycle (marker symbol 0 at symbol
0) in cycle ``t + 2 + m``.

6. Top level
============

6.1 Units
---------

The following table lists the units of ``rdi_top``.

====================  ======  ==============================================
Unit                  Clock   Function
====================  ======  ==============================================
Frame counters        core    a 2-bit phase for each partition, and a 2-bit
                              phase and 5-bit word count for each lane's
                              bank controllers
Bank controllers      core    12, one a bank, slot table, registered
                              address, ``ce_in`` and ``we_in``
Banks                 core    12 ``fakeram7_64x256`` behind ``rdi_bank``
Read holding          core    20 registers of 216 bits, one a line, loaded
                              from the bank's ``rd_out`` under a clock gate
Slice select          core    20 output registers of 52 bits and the flags
Deskew control        core    marker arrival, deskew per lane, alignment
Register block        mgmt    register port, configuration, crossings
====================  ======  ==============================================

6.2 Frame counter
-----------------

The frame phase counts 0, 1, 2, 3 and repeats, from 0 in the first cycle after
the core reset is released. The word count advances by one at the end of each
phase-3 cycle. The top holds eight copies of the phase, reset alike and
therefore equal in every cycle. Each partition takes ``frame_phase`` from a
register of its own, placed facing its pins, and the three bank controllers
of each lane share a counter of their own, phase and word count, placed among
them. Each bank controller keeps its own slot registers and address
register. Synthesis must not merge any of these copies.

6.3 Bank map and slot table
---------------------------

Lane ``l`` owns banks ``3l`` (A), ``3l+1`` (B) and ``3l+2`` (C). No bank is
shared between lanes. A line is the delay line of one lane and branch, a
circular buffer of 32 words. Bank A holds lines b0 (addresses 0 to 31) and b1
(32 to 63), bank B lines b2 and b3, and bank C line b4 (addresses 0 to 31).

The following table is the slot table. An access in phase ``p`` is presented
during a cycle of phase ``p`` and captured at its end.

=====  ==========  ==========  ==========
Phase  Bank A      Bank B      Bank C
=====  ==========  ==========  ==========
0      write b0    write b2    idle
1      read b0     read b2     write b4
2      write b1    write b3    read b4
3      read b1     read b3     idle
=====  ==========  ==========  ==========

Each bank is written from one packer word: banks A and C from ``pack_word0``,
bank B from ``pack_word1``. The bank word holds the 208 data bits in bits
207:0, the four slice valid flags in 211:208 and the four marker flags in
215:212. The marker flags are zero in every line but b0. Bits 255:216 are
written as zero.

A write uses the word count ``w`` as the line address. A read of line ``b``
uses ``w - D_b`` modulo 32, where ``D_b = 4(4 - b) + q`` and ``q`` is the
lane's deskew ``d`` divided by 4 (0 to 9). The longest delay is 25 words,
inside the 32 of a line. Because every access of every lane keeps its slot
whatever the deskew, no bank is ever accessed twice in one cycle.

6.4 Read holding and slice select
---------------------------------

Read data goes from ``rd_out`` straight into the line's holding register,
which is loaded at the end of the cycle after the read. The output register
of line ``b`` loads slice ``k`` of its holding register ``k + 1`` cycles
after the holding register was loaded, so slice 0 follows at once and slice 3
three cycles later.

For every branch, a slice that leaves the aligner in cycle ``t`` is at the east
ports in cycle ``t + 8 + 16(4 - b) + 4q``.

6.5 East outputs
----------------

``rs<l>_sym`` and ``rs<l>_rel`` carry the five output slices of lane ``l``.
``rs_valid[l]`` is high when all five slices of lane ``l`` in this cycle are
valid and lane ``l`` is aligned. ``rs_frame`` is high when some lane has
``rs_valid`` high and its branch 0 slice carries the marker flag, that is,
when symbol 0 of every aligned lane is marker symbol 0. Every east output is
driven straight from a register.

6.6 Latency
-----------

The following table counts core edges for a slice of the branch with no delay
from a lane with no lead, from the edge that loads the elastic-buffer read
register (counted as 1) to the edge that loads the east output register.

============================================  ======
Stage                                         Edges
============================================  ======
Elastic-buffer read register                  1
Aligner                                       3
Packer, oldest slice waiting for the newest   3
Packer output register                        1
Bank write                                    1
Bank read, next slot                          1
Read holding register                         1
Slice select into the output register         1
Deskew reserve of the latest lane (6.7)       2
Total, fixed part                             14
============================================  ======

Each slice's wait in the packer plus its wait in the holding register is 3
cycles, so the path from the read register to the east register is 12 edges
plus ``16(4 - b) + d`` for every branch, frame phase and lane offset. With
``d = 2 + a``, where ``a`` is the lane's coarse deskew (its lead over the
reference, section 6.7), the full latency is ``14 + 16(4 - b) + a``. The
fixed part is 14 at a first alignment and after every relock.

6.7 Deskew control
------------------

A free-running counter ``c`` counts core cycles modulo ``P`` from the core
reset on. A lane is ready when ``status_running`` and ``status_locked`` are
high and its hold-off has expired. The hold-off is 128 cycles (32 words) from
the core reset and from every loss of alignment, so that every word of the
lane's lines inside any read window was written with its flags clear.

**Spread at deskew control.** Lanes within 32 x 941 ps of each other at the
west ports reach deskew control within 34 cycles of each other. The
elastic buffer adds up to one cycle (its start latency, section 5.4, takes
one of two values) and a lane's wander since its buffer started adds up to
one more. One restart of a lane's buffer (a lane reset or a slip) moves its
``pack_marker`` by at most 2 cycles.

**First alignment.** With no lane aligned, deskew control waits until all four
lanes are ready and records ``c`` at each lane's next ``pack_marker``
(``x_l``). A ``pack_marker`` is recorded when all four lanes were ready in
the cycle before it, so the marker that locks a lane can be its ``x_l``. If
any lane stops being ready before the set is complete, or ``REALIGN`` is
written, the set is discarded and recording starts again when all four
lanes are ready. It then looks for a lane ``j`` for which every
``(x_l - x_j) mod P`` is at most 34. If there is none, it raises the deskew
error, counts it and records a new set. Otherwise the latest lane gets
``d = 2`` and the others 2 plus their lead: the reference ``R0`` is ``x_j``
plus the largest lead plus 2, modulo ``P``, and every lane gets
``d_l = (R0 - x_l) mod P``, which lies in 2 to 36.

**Running.** An aligned lane's marker must arrive at ``c = (R0 - d_l) mod P``.
A marker elsewhere, or a lane that stops being ready, removes the lane's
alignment and starts its hold-off. A ready lane that is not aligned gets
``d = (R0 - x) mod P`` at its next marker ``x``. If that is at most 38 (0 to
3 included, with ``q`` of 0) the lane is aligned with it, and the running
lanes' values never change. So a lane aligned at a first alignment relocks
after one restart of its buffer. If it is over 38, the deskew error is
raised and counted, every lane loses its alignment and starts its hold-off,
and the next alignment is a first alignment. When the last aligned lane
loses its alignment, the next alignment is also a first alignment.

**Markers across a decision.** A marker is checked, or used for a relock,
3 cycles after its ``pack_marker``. A first alignment takes effect 7 cycles
after the last marker of the set (one cycle to record it and five search
stages), and a relock 4 cycles after the lane's marker, counting to the
first cycle with the new ``d``. Markers whose ``pack_marker`` is high in the
three cycles before that are neither checked nor used for a relock. A first
alignment drops them on every lane, and a relock on its own lane.

**Applying d.** ``config_remainder`` takes ``d mod 4`` and the lane's bank
controllers ``q`` at once. ``config_aligned`` and the lane's output enable
rise 8 cycles later, so that every slice marked valid has passed the aligner
with the new remainder.

A write of 1 to ``CONTROL.REALIGN`` removes every lane's alignment as a deskew
error does, without counting, and leaves the deskew error bit as it is. It
wins over an alignment decided in the same cycle. At most one deskew error
is counted in a cycle. A lane counts as ready only while ``config_valid`` is
high. ``DESKEW<l>`` keeps the last ``d`` of lane ``l`` after it loses its
alignment, and a relock that needs more than 38 leaves it unchanged.

A change of ``MARKER_PERIOD`` while lanes are aligned is not hitless. The
counter ``c`` wraps to 0 at the first cycle in which it is at or above the new
``P - 1``, and lanes whose markers then arrive away from their expected count
lose their alignment and realign by the rules above.

6.8 Top ports
-------------

The ports of ``rdi_top`` are listed in the *Purleywood-RDI interface*,
section 1.

7. Register block
=================

7.1 Register port
-----------------

A transfer takes place in the cycle of ``clk_mgmt`` in which ``reg_req`` and
``reg_ack`` are both high. The requester holds ``reg_write``, ``reg_addr`` and
``reg_wdata`` stable from the cycle in which it raises ``reg_req`` until that
cycle. ``reg_ack`` is high for one cycle for each request. ``reg_rdata``
carries the read data in that cycle, is zero in the acknowledge cycle of a
write, and is zero in every other cycle. The requester may keep ``reg_req``
high to start the next transfer in the following cycle. Requests are served
one at a time in order, so two requests never meet inside the block.

``reg_ack`` of a management-side register is high in the second ``clk_mgmt``
cycle after the first cycle in which ``reg_req`` is high (request first high
in cycle ``n``, acknowledge in cycle ``n + 2``). Core-side registers
acknowledge once the crossing has completed, and not while the core is in
reset or waiting for its configuration. While the core runs with its
configuration, a core-side access is acknowledged in cycle ``n + 5``. A
configuration write is acknowledged in cycle ``n + 5`` to ``n + 10``,
because the configuration crossing starts a transfer every 6 ``clk_mgmt``
cycles. An address that no register decodes, or one with ``reg_addr[1:0]``
not zero, is acknowledged like a management-side register, reads zero and
ignores writes.

7.2 Register map
----------------

The registers and their access rules are listed in the *Purleywood-RDI
interface*, section 3.

7.3 Configuration crossing
--------------------------

The management side runs a continuous four-phase handshake to the core. When
idle (request and synchronised acknowledge both low) it loads a holding
register with the whole configuration and raises the request. The core side,
on the synchronised request with its acknowledge low, copies the holding
register, sets ``config_valid`` and raises its acknowledge; it drops the
acknowledge when the request has fallen. The holding register has no reset,
so a management reset during a transfer cannot change it under the core.

After a core reset, ``config_valid`` is low and the core datapath is held:
the partitions do not take a new lane-side configuration, and deskew control
does not align, until a transfer has completed. The frame counter, bank
controllers and packers run meanwhile, so the lines fill with words whose
flags are clear. After a management reset the
next transfer carries the defaults.

7.4 Command crossing
--------------------

Accesses to core-side registers use a second four-phase handshake that
carries the register offset, the write flag and the write data to the core.
The core side performs the read or the clearing write in one cycle, returns
the read data in a core holding register and raises its acknowledge. The
management side then copies the data, acknowledges the register port and
drops the request. The core side answers only while ``config_valid`` is high.

A read returns the counter's value from before the event of that cycle. The
core-side holding register for read data has no reset, and the management side
copies it only on the synchronised acknowledge, so a core reset cannot tear a
value in flight. A management reset with a command pending drops the request
without changing the offset and data registers, so the core never decodes a
partly cleared command. Only ``reg_wdata[0]`` crosses, because no core-side
register uses another bit.
