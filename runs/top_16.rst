.. ==========================================================================
.. top_16.rst : bank clock pins on their own buffers, in the closing round
.. ==========================================================================

=========================================================================
top-16: bank clock pins on buffers of their own, in the closing ECO round
=========================================================================

top-16 is top-15 (``runs/top_15.rst``) with the closing ECO round of
bd0389f: ``make lane-views top-gds`` in the same clone, 8 threads, resumed
from top-15's shift-round database. bd0389f leaves the rounds before the
closing one unchanged (its rule runs only where ``ECO_MACRO_CLOCK_SLEW`` is
set), so that database is the one a clean build of bd0389f gives.

1. Closing round
================

The round put ``u_lines1.u_bank0``'s and ``u_lines2.u_bank2``'s clock pins
on a BUFx8_ASAP7_75t_SL each (FLW-0136: 63.5 and 68.1 ps at SS on the
registers of their leaves), repaired one slew net (two buffers) and 35 hold
endpoints (37 buffers; top-15's closing round: 20 and 22), and took 2,545 s.
The flow's final report read setup +22.1 ps and hold -2.5 ps (total -4.6
ps), at two inputs of ``u_lines1.u_bank0``::

    u_lines1.u_bank0.u_ram/wd_in[49]   -2.5 ps   (fast corner, func)
    u_lines1.u_bank0.u_ram/wd_in[41]   -2.1 ps

The bank's clock now comes one buffer later, and the round repaired its
inputs' hold with its 10 ps margin while the new clock nets were still
judged on their global routes; routed, they came later than that.

2. Clock slew
=============

With TT libraries and the flow's final extraction (an OpenROAD session of
the same kind as the one that, on sign-off's TT extraction of top-15, gave
sign-off's 60.335 ps), the worst clock pins of top-16 read:

=========================================  ==========  ==========
Pin                                        top-15, TT  top-16, TT
=========================================  ==========  ==========
``u_lines3.u_line0.slice[8]_reg/CLK``      60.3 ps     17.0 ps
``u_lines1.u_line2.slice[6]_reg/CLK``      54.5 ps     17.7 ps
``u_lines3.u_line0.slice[5]_reg/CLK``      53.2 ps     16.4 ps
``u_lines2.u_bank2.u_ram/clk``             51.8 ps     23.3 ps
``u_lines3.u_bank2.u_ram/clk``             53.3 ps     53.3 ps
``u_lines3.u_line4.slice[48]_reg/CLK``     50.9 ps     50.9 ps
=========================================  ==========  ==========

(``u_lines1.u_bank0.u_ram/clk``: 23.0 ps on top-16.) The buffers take the
two leaves off the limit, and the worst clock pin, ``u_lines3.u_bank2``'s,
is 6.7 ps inside sign-off's 60 ps. This is the flow's extraction, not a
sign-off run.

3. Outcome
==========

top-16 is not a candidate: its sign-off run was stopped three minutes in,
once the flow's report showed the hold miss, and its cores went to top-17.
Since 3bc4907 the buffers are placed in the first ECO round, so that the
shift and closing rounds repair the banks' inputs on routed wiring; top-17
runs that flow from top-15's routed database.
