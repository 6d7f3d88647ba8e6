.. ==========================================================================
.. runs.rst : table of implementation runs
.. ==========================================================================

=====================
Implementation runs
=====================

The following table lists every run that decided something. Timing is at the
slow corner with 5% derates and 28 ps setup uncertainty, and hold at the fast
corner. Placed runs have ideal clocks. Routed runs give sign-off's figures,
with its own extraction, and the worst of both modes.

=======  ==========  ===============  =========  ======  ========  ========  =====  ===========
Run      Commit      Stage reached    WNS        TNS     Hold      Overflow  DRC    Area (um2)
=======  ==========  ===============  =========  ======  ========  ========  =====  ===========
lane-1   before      detailed place   +95.2 ps   0       +2.1 ps   --        --     4,180.5
         474f92f
lane-2   d68cfe6     detailed place,  +107.4 ps  0       +1.4 ps   --        --     3,653.6
                     views
top-1    d37c091     detailed place   +107.5 ps  0       -3.0 ps   --        --     --
top-2    d68cfe6     detailed place,  +68.0 ps   0       -2.3 ps   0         --     3,884.8
                     global route
lane-3   956d8af     GDS, sign-off    +123.0 ps  0       -5.9 ps   0         9,915  3,894.0
                     (FAIL)
top-3    2b2c573     clock tree,      +17.9 ps   0       +10.0 ps  0         --     --
                     global route
                     (trials)
lane-4   9891e85     GDS, sign-off    +65.7 ps   0       +1.2 ps   0         0      4,116.7
                     (PASS)
top-4    591ac2f     GDS without      -2.25 ns   --      -108.1    0         0      4,389.2
                     ECO, sign-off    (shift)            ps
                     (FAIL)
lane-5   f524c93     GDS, sign-off    +7.3 ps    0       +6.3 ps   0         0      4,270.2
                     (PASS)
top-5    6800a05,    detailed route,  -35.2 ps   --      +10 ps    0         0      --
         9a5eb2c     functional ECO   (est.)             (est.)
                     (cut off)
top-6    c2e0dcf     GDS, sign-off    -14.5 ps   -14.5   -4.6 ps   0         0      4,437.7
                     (FAIL)                      ps
lane-6   a18f92b +   global route     -1.2 ps    --      -5.0 ps   GRT-0232  --     --
         trial       (stopped)        (est.)             (est.)
top-7    8c0be2a     ECO on top-6,    +19.1 ps   0       -0.3 ps   0         0      4,440.4
                     sign-off (FAIL)
top-8    8c0be2a     ECO on top-6,    +27.3 ps   0       +3.9 ps   0         0      4,444.9
                     sign-off (PASS)
top-9    3571a39     ECO on top-6,    +39.1 ps   0       +8.0 ps   0         0      4,447.9
                     sign-off (PASS)
                     flat met
lane-7   eca703a     GDS, sign-off    +8.6 ps    0       +7.4 ps   0         0      4,066.4
                     (PASS)
top-10   eca703a     GDS, sign-off    +36.2 ps   0       +9.4 ps   0         0      4,441.9
                     (FAIL, one
                     clock slew)
top-10   5f8ac45     from the shift   +36.3 ps   0       +9.3 ps   0         0      4,442.8
                     round, sign-off
                     (PASS)
lane-9   c705cad     GDS, sign-off    +8.6 ps    0       +7.4 ps   0         0      4,066.4
                     (PASS)
top-11   eaf361e     first ECO round  --         --      -35.3 ps  0         --     --
                     (stopped,
                     RSZ-0060)
top-12   461e759     GDS, sign-off    +19.2 ps   0       +4.8 ps   0         0      4,573.8
                     (PASS)
lane-10  eadbf4e     routing repair   --         --      --        0         29     --
         (trial)     (stopped)
lane-11  00a9939     GDS, sign-off    +13.2 ps   0       +7.3 ps   0         0      4,066.4
         (branch)    (PASS)
top-13   ef8cd9c     GDS, sign-off    +42.6 ps   0       +5.2 ps   0         0      4,622.1
         (flow)      (PASS)
top-14   1138ecc     GDS, sign-off    +21.7 ps   0       +4.1 ps   0         0      4,593.7
                     (FAIL, slew at
                     test_mode)
top-15   a3ff0be     GDS, sign-off    +22.1 ps   0       +5.5 ps   0         0      4,602.8
                     (FAIL, one
                     clock slew)
top-16   bd0389f     GDS, flow's      +22.1 ps   0       -2.5 ps   0         0      --
                     report
                     (sign-off
                     stopped)
top-17   3bc4907     GDS, sign-off    +18.0 ps   0       +2.7 ps   0         0      4,607.4
                     (PASS)
lane-12  5e64e0b     GDS, sign-off    +13.2 ps   0       +7.3 ps   0         0      4,066.4
                     (PASS)
top-18   4533bd5     global route     +12.1 ps   0       +10.0 ps  0         --     --
                     (est.), cut
                     off in the
                     closing ECO
                     round
lane-13  bd9de48     GDS, sign-off    +13.2 ps   0       +7.3 ps   0         0      4,066.4
                     (PASS)
top-19   856a0f5     GDS, sign-off    +32.2 ps   0       +9.0 ps   0         0      4,566.8
                     (PASS)
=======  ==========  ===============  =========  ======  ========  ========  =====  ===========

Area is the placed cell area without taps, of the partition or of the top's
own cells, and sign-off's cell area for routed runs. top-3 timing is on
routed estimates after global routing. The records are ``lane_1.rst`` to
``lane_5.rst``, ``lane_7.rst``, ``lane_9.rst``, the trials ``lane_10.rst`` and ``lane_11.rst``, ``top_1.rst`` to ``top_16.rst``, ``lane_12.rst``, ``lane_13.rst``, ``top_19.rst``, the two trials of the
partition's west-input reference ``lane_6.rst``, the partition's hold study
is ``r29_study.rst``, the top's grid study ``top_ir_study.rst``, the comparison of the flow's and
sign-off's timing at ``scan_out[13]`` ``scan_out_rc.rst``, the core skew
measure ``core_skew.rst``, the project's
checks on the routed top-4 ``checks_top4.rst``, and the synthesis counts and ``EB_DEPTH`` are in
``synthesis.rst``; release 1.0, the clean rebuild, is ``release_1_0.rst``. top-5's figures are routed estimates from its logs; its
databases were lost with the machine before sign-off. top-11's hold is the
flow's figure on its own extraction at the start of its first ECO round,
which stopped at the flow's buffer limit; it had no sign-off run. top-12 passed
sign-off on views written at top-10's transitions; at its own, it has a hold
miss of -3.8 ps (``runs/top_12.rst``, section 3). top-13 ran the flow of ef8cd9c (eadbf4e with f0be85b's transitions and a9dc2be's repair stage) and failed ``make view-flat-hold`` by 0.2 and 0.5 ps (``runs/top_13.rst``, section 3). top-14 ran the flow of 1138ecc (lane-11, fixed drivers at the partition control inputs); its views agree with flat hold within 1.6 ps, but its sign-off failed the slew check at the four ``test_mode`` pins (``runs/top_14.rst``). top-15 ran the flow of a3ff0be (``test_mode`` on the top's own drivers); its views agree with flat hold within 1.3 ps, but one register sharing a clock leaf with a bank read 60.3 ps of clock slew at TT against 60 (``runs/top_15.rst``). top-16 added bd0389f's bank clock buffers in the closing round; its figures are the flow's final report, since its sign-off was stopped once that report showed two bank inputs 2.5 and 2.1 ps short of hold (``runs/top_16.rst``). top-17 ran the flow of 3bc4907 from top-15's routed database (bank clock buffers in the first ECO round); it gave SIGNOFF PASS with 28 checks and passed ``make view-flat-hold`` within 1.1 ps, but its build folder was lost with the machine before its record was written, so its figures come from the sign-off and view-flat-hold output read at the time, and it has no record file. lane-12 rebuilt the partition of main's flow from synthesis, and its sign-off ran on the testbench of the deskew repair (``runs/lane_12.rst``). top-18 was the top of the repaired RTL (4533bd5) on lane-12's views, at 8 threads; it reached the closing ECO round and was lost with the machine, and its figures are the flow's global-route report read at the time. lane-13 rebuilt the partition on 2.0 GHz cores with every sign-off figure of lane-12 (``runs/lane_13.rst``), and top-19 is the top of the repaired RTL on lane-13's views, at 13 threads (856a0f5); its global-route figures equal top-18's, and it gave SIGNOFF PASS with 29 checks and passed the project's checks and ``make view-flat-hold`` within 1.3 ps (``runs/top_19.rst``). lane-10 ran a placement
change that is not in the flow, and its routing repair stopped; lane-11 ran
the flow of the branch ``output-buffers-at-pins``, whose two partition flow files main took after top-13 (80f846b). lane-6 ran from a
worktree of a18f92b with a constraint change that was not committed, and its
figures are the flow's estimates at global routing. top-7 ran the flow of
8c0be2a with the shift round's hold margin still at 5 ps, and top-8 the flow
of 8c0be2a itself; top-9 ran the flow of 3571a39 (more hold uncertainty at
the partition clock pins in the shift round, a 10 ps margin in the closing
round). ``signoff.csv`` holds the figures of the last sign-off run
of each level, which the command's record check compares.
