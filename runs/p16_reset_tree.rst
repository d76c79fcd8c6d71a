Run p16: the reset tree with every unit's leaves at RESET_DEPTH
===============================================================

Run p16 is the RTL of commit bea4291 built with ``make`` from synthesis on a machine whose build cache held nothing from earlier runs. The RTL differs from run p15's (commit 1915937) only in the reset. The decoder used to pass its unit reset through a branch register of its own and then its leaves, one register more than every other unit, so its registers entered reset one edge after the rest. After a one-cycle reset the extractor therefore still handed a held sample to the estimator on edge *R* + 4, when the estimator had just been cleared, and the estimator took it for a codeword that no longer existed. The next window was then binned against stale decoded bits. In the same way, ``smp_ready`` read the throttle counter, which the input unit's leaves clear only at *E* + 3, so a one-cycle reset during the throttle released ``smp_ready`` one edge late.

The reset tree now has one unit register for each branch of the decoder's leaves (four at 64 lanes, six at 128), and the decoder's own branch stage is gone. The throttle's hold term is masked while the input unit's leaves are asserted, the estimator's assertions are masked by the leaves that clear the state they read, and the mapper latency monitor's queue is cleared on the leaves' edges. Synthesis has one flop fewer than on commit 1915937 (40,679 against 40,680), since the decoder's unit register and its four branch registers become four unit registers.

Function
--------

The bench run ``short_reset`` (commit af84bc7) covers both faults. It resets for one cycle two edges after a codeword's last beat with a beat offered from *E* + 1, and for one and two cycles on edges across the held-sample hand-over (first hand-over *F* - 4, *F* + 220 to *F* + 222, *F* + 532 and *F* + 536), each followed by a whole codeword that ends a window, whose targets and MEAN and VARIANCE reads are compared with the reference model. On the RTL of 72f93a5 it fails at both lane counts::

    ERROR edge 2189: the beat offered from edge 2186 was not captured at edge 2189, 4 edges after rst_n was captured 1
    ERROR edge 2190: smp_ready rose for edge 2190, 5 edges after rst_n was captured 1 at edge 2185, not 4
    %Error: ldpc_estimator.sv:185: Assertion failed in ldpc_slice_tb.dut.u_estimator: ldpc_estimator: decoded bits with no codeword waiting for them

With assertions off, all eight targets of the window after the reset were wrong (``window 2 target pulse 0 is index 0 mean f7ab, expected index 0 mean dd40``), and so were the eight register replies. On the old RTL the exposed resets were those at *F* - 4 to *F* + 532 in steps of four, for both lengths, so the hazard is a hand-over on edge *R* + 4. A two-cycle reset there left the state right, and only the assertion caught it. In scratch runs outside the bench, 1- and 2-cycle resets at 25 offsets around the hand-over passed on the new RTL at both lane counts.

On the new RTL these pass:

=========================================================- Start 1 (commit 4c8d0d7) took off only the 94 nets. Its detailed route stopped on DRT-1231 in the first iteration at the SE pin of ``g_group[1].u_pass2.g_lane[1].u_lane.old_state[0][6]``, and after the restart at the SE pin of ``check_read_data[352]``; the end of the last session stopped it in its third attempt.
- Start 2 (commit 8c1a3ff) also took off the 193 scan-enable nets with a pin within 3 um of a guide of the 94 nets. It stopped at the same two pins, then at the SE pin of ``g_group[7].u_pass2.g_lane[0].u_lane.new_state[2][9]`` at 40% of the first iteration, and was stopped by hand at 07:33 UTC.
- Start 3 (commit 173fe26) took off all 2,083 scan-enable nets (44,148 pins). The first iteration left 7,714 violations and the second 362, and the third stopped on DRT-1231 at the D pin of ``g_group[3].u_pass2.g_lane[5].u_lane.new_state[3][2]``; after the restart 9,699 and 2,342, and then the SI pin of ``g_group[2].u_pass2.g_lane[7].u_lane.old_state[3][3]``. It was stopped by hand at 09:12 UTC.

Every stop was at a pin of a register that the stage had not touched, and each attempt cost about 17 minutes before routing (pin access 13 min) and, at the third start, about 45 minutes in all. None of the 193 nets of the second start was one of the nets that stopped the router. A pin access run alone (``pin_access``, eight threads, 13 min) on the ECO stage's database gave every one of the 807,952 pins on routed signal nets a preferred access point, both as stored by the ECO stage's route and as computed afresh, so the stops do not come from a pin that has no access point before routing; their cause has not been found. The stage is back at its restart loop alone (commit a785914), and run p16 was finished from the ECO stage's database instead (``make handoff FINISH_FROM=eco``), so the layout judged below is the ECO stage's result without the touch-up: its output buffers stay where the ECO stage left them and its 19 hold ends under 5 ps are not patched.

Finishing from the ECO stage and sign-off by check
--------------------------------------------------

``make handoff FINISH_FROM=eco`` wrote the final database, GDS, SPEF, the three timing views (one session a corner) and the hand-off folder in 16 minutes (09:42 to 09:58 UTC). Sign-off then judged it by check, each run in a folder of its own and side by side: ``--only routing -j 1``, ``--only slack,electrical,clocks -j 3`` and ``--only drc -j 2``.

=========== ======== =================================================================================================
Check       Verdict  Figures
=========== ======== =================================================================================================
routing     PASS     5 of 5 items, 35 min; 2,364,400 um of signal wire
drc         PASS     3 of 3 items, 55 min; 216 of 1,080 windows
slack       FAIL     29 of 36 items, 42 min. Setup -57.0 ps at SS in func on 14 of 85,498 ends (TNS -0.354 ns), from
                     rotator 3's pass-2 ``coarse_s1[65]`` to group 0's pass-2 ``posterior[251]``; TT and FF met. Hold
                     -8.6, -9.5 and -9.3 ps at SS, TT and FF in both modes on one end, ``scan_in[9]`` to the SI pin of
                     ``g_group[5].u_pass2.g_lane[1].u_lane.old_state[2][6]``
electrical  FAIL     7 of 13 items. Four pins over the 320 ps slew limit at every corner in both modes, worst
                     ``_361431_/A`` at 482.0 ps at SS (``_361708_/B`` 472.0 ps, two ``scan_en_tree_2`` buffers 378.4 and
                     367.7 ps)
clocks      FAIL     9 of 10 items, 63 min. Port-register skew 44.8 ps at SS against 44.4 ps, two of 157 port
                     registers over (``level_variance[89]`` at 494.7 ps, mean 539.5 ps)
=========== ======== =================================================================================================

The ECO stage's setup repair had ended at +11.6 ps on the SPEF of the routed database and placement estimates for the nets that it changed; the detailed route from the guides then gave -57.0 ps at sign-off. The worst path runs through three buffers on nets of 20 to 28 fF (``place31933``, ``place29898``, ``eco_slew_5249985``) and an AO21 that drives 20.0 fF with a 226.5 ps slew. On run p15 the same stage and route ended at +8.1 ps. The hold end is the one that the touch-up stage's patch would have taken (its opening report read -9.8 ps there), and the four slew pins were not traced further.

Own checks on the same finished layout (``make -k check-stage-balance check-vt-mix check-scan check-views FINISH_FROM=eco``; the first ``make -k own-checks``, without ``FINISH_FROM``, started the touch-up stage again as a prerequisite of the final database, which was stopped, and ran only the checks that need no layout):

========================= ======== ======================================================================================
Check                     Verdict  Figures
========================= ======== ======================================================================================
``check_stage_balance``   FAIL     mapper s1 slowest at 761.1 ps; pass 1 s3 (453.6 ps) and pass 2 s3 (455.3 ps) more than
                                   20% of the period below it (floor 583.5 ps); the other six stages 625.3 to 737.3 ps
``check_vt_mix``          PASS     SLVT 0.64% of 234,108 cells
``scan_shift_sim``        PASS     16 chains, 41,175 scan flops shifted intact
``check_pins``            PASS     136 pins, 356 shapes
``check_port_views``      FAIL     17 output setup arcs 5.0 to 7.7 ps more slack in the views than in the database
                                   (``tgt_mean[9]`` and ``[11]`` to ``[15]``, ``tgt_valid``), at all three corners
``reset_xsim``            PASS     control outputs known from cycle 32 of reset
``check_floorplan``       PASS     as at the floorplan stage
``check_fanout``          PASS     41,175 registers within 24 loads, 496 clones
``check-bench-128``       PASS     ``workload`` and ``short_reset``, four figures within the limits
========================= ======== ======================================================================================

The stage-balance miss is new: run p15, with the same lane RTL (commit 1915937), read pass 2 s3 at 772.3 ps and all nine stages within 732.8 to 813.0 ps. The synthesis estimates of the rebalance (pass 1 s3 399.8 ps, pass 2 s3 348.5 ps, ``stage_rebalance_synthesis.rst``) are closer to this run's figures than to run p15's; why the two layouts differ by about 320 ps on the s3 stages has not been traced. The port-view miss is the one of run p15, on the same arcs: the output buffers were not moved, since that is done in the touch-up stage.

Whole sign-off run
------------------

``signoff run signoff/ldpc_slice.toml --record -j 5`` on the same finished layout ran from 10:57 to 12:45 UTC and ended SIGNOFF FAIL: 24 checks passed, slack, clocks and electrical failed with the figures above, rtl was open on the two rows of ``signoff/pending`` (9,030 of 41,358 registers, 1,596 of 2,286 macro inputs), and frozen, antenna, rebuilt, levels, faults and record had nothing to judge. Among the passes: size (203,913 cells), bench 13 of 13, gatesim 20 of 20, equiv 6 of 6, mutants (the same three survivors), lvs 7 of 7, ir (VDD 1.64%, VSS 1.45%) and power (139.3 mW at TT). It wrote ``signoff.csv``.

Not run
-------

The touch-up stage has no finished result on run p16, so its hold patch and output-buffer moves are not in the layout. The own clock-tree report (``make report-clock-tree``) was not run on this layout.
