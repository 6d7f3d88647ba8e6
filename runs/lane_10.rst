.. ==========================================================================
.. lane_10.rst : trial of the partition's output buffers at their pins
.. ==========================================================================

=====================================================================
lane-10: trial of the partition's output buffers at their pins
=====================================================================

1. Cause
========

At FF, hold at a few partition outputs into the banks reads more
pessimistic through the views than flat: ``pack_word[105]`` by 3.7, 3.5
and 3.3 ps on three partitions of top-10, and by 3.2 ps on top-12, with
``pack_word[55]``, ``[53]`` and ``[52]`` next at 2.0 to 2.6 ps. Traced on
top-10 (``u_lane3``, fall), the view's arc brings the pin's transition to
the top's first buffer 3.0 ps earlier than flat timing and with 44.2 ps of
transition in place of 57.5 ps, so that buffer is 1.8 ps faster as well.

The outputs that differ most are the ones with the most resistance between
the port buffer and the pin inside the partition. In the sign-off
extraction (FF) of the partition that top-10 was signed off with,
``pack_word[105]`` has 581 ohm there (a 487 ohm run of M3)
and ``pack_word[55]``, ``[52]`` and ``[53]`` 383, 340 and 286 ohm, against a
median of 100 ohm over the 436 outputs. The buffer of ``pack_word[105]``
sits 15.7 um below its pin there: the placer draws each port buffer towards the
register that feeds it. The partition's view drives each pin from a table
of delay against lumped load, so this wire's resistance is folded into the
table's slope, and the top's timer, which reduces its own wire to an
effective load, then reads the partition's share of the delay and of the
transition too small. The fix belongs to the partition: port buffers
beside their pins.

2. First trial (lane-10, not in the flow)
=========================================

In a work tree of eadbf4e, the partition's global placement stage moved
each output buffer (432, the scan outputs apart, whose buffers the scan
stitch already places beside their ports) to the core point nearest its
pin, and detailed placement legalized it with the rest; the partition was
then built as lane-9 from its scan database (7 threads). Placement moved
the buffers by up to 45.2 um, but legalization left them about where they
had been, as the following table of buffer-to-pin distances (centre to
centre) on the shift round's database shows.

==========================  ==========  ==========
Distance, buffer to pin     lane-9      lane-10
==========================  ==========  ==========
Median                      1.76 um     1.68 um
90th percentile             3.24 um     3.25 um
Largest                     28.16 um    10.90 um
Beyond 5 um                 23 of 432   12 of 432
``pack_word[105]``          15.7 um     8.7 um
==========================  ==========  ==========

``pack_word[105]`` kept 343 ohm between buffer and pin (619 ohm on lane-9,
flow's extraction of the first ECO round), and the median over the outputs
stayed at 98 ohm (100 ohm). The build did not finish: the first ECO round
met a pin with no access point (``u_capture.capture_hard[148]_reg/SE``,
DRT-1231) and rerouted the partition from its guides, and the routing
repair stage then met two more (``u_eb.entry[0][121]_reg/SE`` and
``u_reliability.symbol_data[119]_reg/SE``) and stopped. With the stage's
new retry (a9dc2be) the router rerouted the partition again and was left
with 29 spacing violations on M1 and M2 between the rails and the clock
nets of a cluster of clock gates and tree buffers (``u_eb.entry`` gates
near x = 22 um, y = 48 um), which three rounds of rerouting the 26, 14 and
14 nets named did not clear. lane-10 was not signed off, and its placement
change is not in the flow.

3. Second trial
===============

The second trial, lane-11, fixes each output buffer on the free site
nearest its pin, in pin order along the edge, before legalization, and
releases it only after ``improve_placement``, so that the rest of the
partition is placed around it (``runs/lane_11.rst``).
