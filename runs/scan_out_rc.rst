.. ==========================================================================
.. scan_out_rc.rst : scan_out[13] setup, flow against sign-off
.. ==========================================================================

================================================
scan-out-rc: the 33 ps on scan_out[13] in top-9
================================================

1. Question and method
======================

In top-9 the functional setup of the top is set by the path from
``u_lane3/scan_out[1]`` to the port ``scan_out[13]`` at SS. The closing ECO
round (``5_5_eco_close``) ended its setup repair at +5.8 ps, and sign-off read
+39.1 ps on the same path. This record finds where the 33 ps comes from and
whether the flow's parasitics must change for release 1.1.

Every figure below comes from the release 1.0 build, whose top databases
equal top-9. The SPEF files were compared net by net with a small parser
(total capacitance, grounded and coupling capacitance, summed resistance).
Routed lengths per layer were read from the databases. The path was timed
in OpenROAD with the flow's own ``flow/common/open_stage.tcl``,
``constraints/rdi_top_func.sdc`` and ``read_spef`` on both corners, one
thread, in three combinations:

=====  ===========================  ==========================================
Run    Database                     SPEF
=====  ===========================  ==========================================
A      ``5_4_eco_shift.odb``        ``5_4_eco_shift.spef`` (flow)
B      ``5_5_eco_close.odb``        ``5_4_eco_shift.spef`` (flow)
C      ``6_final.odb``              sign-off's ``parasitics/SS.spef``
=====  ===========================  ==========================================

Run A gives -8.19 ps and run B +5.83 ps, which are the closing round's own
figures before and after its resizing. The round's log reads::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -8.190 | ...
    final |       0 |       9 |        0 |      0 |     0 |    +0.0% |    5.828 | ...

Run C gives +39.06 ps, which is sign-off's figure and also the flow's own
``6_final_setup_slow.rpt``::

    -773.9   data arrival time
      39.1   slack (MET)

2. The two extractions
======================

The flow's final SPEF (``6_final.spef``, written by ``flow/common/finish.tcl``)
and sign-off's ``SS.spef`` differ only in their ``*DATE`` line. Both come
from OpenRCX with ``rcx_patterns.rules``, extraction corner 0 and the same
cut resistances. Sign-off sets them on V1 to V9 in its script, and the flow's
databases already carry the same values from ``setRC.tcl`` (17.2, 11.8, 8.2
and 6.3 ohm on V1 to V8, read back from ``5_2_route.odb``,
``5_4_eco_shift.odb`` and ``6_final.odb``). The intermediate SPEF written by
``flow/common/extract.tcl`` for the shift round gives the same resistance as
sign-off's on all 34,260 nets that were not rerouted afterwards.

The following table gives some of the longest routed nets of the final top,
named by the layer that carries most of each, as both SPEF files give them.
Flow and sign-off agree to the last digit on every one, so the difference
between them is 0 on every layer.

=====  ===================  ======  =========  ========  ========
Layer  Net                  Length  R          C         Coupling
=====  ===================  ======  =========  ========  ========
M3     ``net9415``          216 um  6815 ohm   19.38 fF  1.51 fF
M3     ``net12378``         170 um  5450 ohm   16.09 fF  2.89 fF
M4     ``pack_word[437]``   80 um   1695 ohm   10.56 fF  4.98 fF
M4     ``pack_word[571]``   81 um   1801 ohm   11.04 fF  4.55 fF
M5     ``_14519_``          688 um  22769 ohm  83.49 fF  39.53 fF
M5     ``net12178``         274 um  6337 ohm   27.28 fF  6.86 fF
M5     ``net9425``          226 um  4390 ohm   41.87 fF  31.19 fF
M6     ``pack_word[0]``     95 um   1587 ohm   21.16 fF  15.52 fF
M6     ``pack_flags[16]``   80 um   1353 ohm   12.55 fF  1.59 fF
M7     ``net15880``         116 um  1587 ohm   11.46 fF  0.57 fF
M7     ``net10793``         116 um  1729 ohm   28.20 fF  22.98 fF
=====  ===================  ======  =========  ========  ========

3. The path
===========

The path is a chain of four buffers at x = 89 um from the partition pin to
the port, about 400 um in all, each of its first four nets 80 to 112 um of
M3. The
closing round resized three of them in place (``place9702`` BUFx4f to
BUFx6f, ``place9701`` BUFx4f to BUFx12f, ``output4355`` BUFx2 to BUFx12f,
all SL). Repair timed the new cells on the shift round's extraction, and the
round's detailed routing then rerouted ``net9702``, between ``place9702`` and
``place9701``. Its length and layer stayed the same, but it left the M3 track
beside ``net9705`` of the ``scan_out[12]`` chain, which runs parallel to it
over the same 108 um. The coupling between the two fell from 9.76 fF to
0.15 fF.

The following table compares the path as repair saw it (run B) with the
final wiring (run C), at SS with the late derates.

==================================  ====================  ====================
Item                                Closing round (B)     Final, sign-off (C)
==================================  ====================  ====================
``net9702`` routed length           108.4 um (M3 108.1)   109.4 um (M3 108.1)
``net9702`` R                       3460 ohm              3561 ohm
``net9702`` wire C                  19.16 fF              12.47 fF
of it coupling                      15.20 fF              4.79 fF
largest coupling                    9.76 fF, ``net9705``  2.98 fF, ``net15973``
Load on ``place9702/Y``             21.50 fF              14.81 fF
``place9702`` delay (BUFx6f)        32.6 ps               34.2 ps
``net9702`` wire delay              54.0 ps               29.1 ps
Slew at ``place9701/A``             166.0 ps              91.7 ps
``place9701`` delay (BUFx12f)       40.2 ps               31.1 ps
Rest of the path                    680.5 ps              679.5 ps
Arrival at ``scan_out[13]``         807.2 ps              773.9 ps
Slack                               +5.8 ps               +39.1 ps
==================================  ====================  ====================

The wire delay of ``net9702`` fell by 24.8 ps, and ``place9701`` became
9.1 ps faster with the sharper slew at its input, while ``place9702``, with
less load, became 1.6 ps slower. The other stages moved by about 1 ps or
less, for 33.2 ps in all.

4. Cause
========

The difference is not one of extraction. The flow's extraction equals
sign-off's on every net. The closing round's +5.8 ps is an in-session figure,
taken on the shift round's wiring before the round rerouted the nets that its
repairs touched. Sign-off and ``6_final_setup_slow.rpt`` read the wiring that
was actually built. Between ``5_4_eco_shift.spef`` and the final SPEF, 131
nets changed their own resistance (rerouted) and 2,042 changed their
capacitance, 888 down (at most 6.69 fF, ``net9702``) and 1,154 up (at most
1.92 fF, ``pack_word[492]``). The in-session figure can therefore err both
ways. On ``scan_out[13]`` it was pessimistic by 33.2 ps.

5. Decision
===========

The flow's parasitics are left as they are. No layer's RC differs from the
rules sign-off uses, and a per-layer correction would only move the flow away
from sign-off. The figure to compare with sign-off is the one in
``6_final_setup_slow.rpt``, which agreed with it to 0.0 ps on this path.

6. Not checked
==============

The ECO's in-session figure was not compared with the final one on any path
other than ``scan_out[13]``, so the setup margin that covers a net which
gains coupling after the ECO's rerouting (up to 1.92 fF here) has not been
measured. The fast and typical corners were not compared separately, because
the flow writes one SPEF for all corners and sign-off's ``FF.spef`` and
``TT.spef`` are the same file as its ``SS.spef``. The per-layer estimates of
``setRC.tcl``, which the ECO's after-report uses on rewired nets, were not
correlated here.
