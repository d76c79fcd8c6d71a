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

============================================================== ==========================================================
Check                                                          Result
============================================================== ==========================================================
``tests/run_bench.sh`` (64 lanes)                              10 of 10 runs; ``short_reset`` in about 7 s
``make check-bench-128``                                       ``workload`` and ``short_reset``; interval 6,000, latency
                                                               4,536, spread 0, mapper latency 4
Decoder and front-end unit benches                             pass (both lane counts for the decoder)
``scripts/reset_xsim``                                         control outputs known from cycle 32 of reset
``signoff run --only lock,design,bench,coverage,mutants -j 4`` 5 passed in 13 min; bench 13 of 13 items, the same three
                                                               mutant survivors as ``mutants_07f068c.rst``
``python3 scripts/gen_stage_map.py --check``                   the stage map is the RTL's, 220 rows
============================================================== ==========================================================

Synthesis to global route
-------------------------

Synthesis gave 215,247 cells (203,913 logic cells, 40,679 flops) and 27,218.2 um2 of cell area, and ``flow/synth_timing.tcl`` a worst slack of +172.6 ps at ``held_bits[1]`` (run s6 of commit 1915937: +202.6 ps outside the lanes). The floorplan check passes (49.9% at the floorplan, 16 chains of 2,542 or 2,543 flops) and so does the fanout check (496 copies of 121 registers, ``p16_clones.txt``). Setup repair at the cloning stage ended at +2.2 ps from -83.5 ps (45 ends, placement estimates, ideal clock), and after the tree at +0.1 ps from -156.9 ps with ``scan_en`` at 0. The hold patch after the tree took 5,488 ends under its 10 ps margin to none in seven rounds, with 7,881 delay cells.

At global route the first route had no overflow (13 min 18 s), setup repair with ``scan_en`` at 0 went from -72.2 ps on 2,374 ends to +42.0 ps against its 40 ps margin (1,321 resized, 74 buffers), and the hold patch left 16 ends between +0.7 and +10.0 ps, 15 of them pass-2 ``old_message_s2`` registers of group 5. The final resistance-aware route had no overflow either (13 min 45 s, 2,810,235 um). The stage's report then reads hold -3.2 ps (TNS -3.5 ps) on global-route parasitics, and a design area of 57,850 um2 (57%). Stage times: synthesis 4 min, floorplan to the tree 24 min, the repair stage 10 min, global route 66 min.

The rtl check on the placed and cloning databases
--------------------------------------------------

``signoff run --only rtl`` was run on copies of the placed and the cloning stage's databases (19 min each, side by side):

=================== =============================== ======================== ===========================
Database            registers failing               macro inputs failing     no partner (RTL / netlist)
=================== =============================== ======================== ===========================
placed              532 of 41,036                   0                        6 / 12
cloning             9,028 of 41,359                 1,596 of 2,286           134 / 345
=================== =============================== ======================== ===========================

The 532 on the placed database are 512 ``buffer_data`` slot bits, the four ``spill`` bits and four ``head`` bits of the write buffer and eight of rotator 0's pass-1 ``block_shift`` bits without a partner, and four ``hold_llr`` bits that differ; 16 reciprocal and square bits are left undecided and rest on the random runs. Run p7's placed database gave the same count, 532. They stand in ``signoff/pending`` as the design's own row ``ldpc_slice:rtl:registers``, and the macro inputs, which fail only once registers are cloned, as the tool row ``ldpc_slice:rtl:macros``. Both runs name those rows as open.

Detailed routing and the ECO stage
----------------------------------

Detailed routing (``make route``, eight threads) took 76 minutes, with pin access 10 min 42 s. The first iteration left 72,577 violations (peak 24.5 GB), the next ones 13,091, 10,937, 461, 60, 12, 11 and 11, and the ninth none. The routed wire length is 2,373,334 um with 2,636,177 vias, and the antenna check finds no violation.

The routed database was extracted in a session of its own by ``flow/extract_stage.tcl`` (2 min) and taken through the ECO stage, which now sources its steps from ``flow/eco_steps.tcl`` (commit 84f9739). Its port reference differed from sign-off's by 0.1 ps at most at any corner. Before its repairs it read a worst hold of -27.9 ps with ``scan_en`` free over the three corners, and setup repair with ``scan_en`` at 0 started from -87.5 ps on 22 ends (group 0's pass-2 ``posterior`` registers) and ended at +11.6 ps after resizing 16 cells. ``repair_design`` buffered 120 nets (71 buffers), and the slew patch 183 nets over 280 ps.
The hold patch put 117 delay cells on the ends under its 5 ps margin in two rounds, with none left. The stage then legalized 388 new, resized or moved cells (largest move 35.4 um), routed 788 nets again globally with no overflow, and took the wires off all 235,413 signal nets for the detailed route from the guides.
The detailed route from the guides left 72,388 violations after its first iteration and none after its eighth (2,364,401 um), with no restart on DRT-1231, and its antenna check finds no violation. The stage took 98 minutes (03:28 to 05:06 UTC), its stage report reads hold +5.0 ps (the hold patch's margin, on the parasitics before the detailed route), and the touch-up stage's opening report on the SPEF of the ECO stage's result reads a worst hold of -9.8 ps on one end, with ``scan_en`` free over the three corners.

Touch-up stage
--------------

The touch-up stage of commit 4c8d0d7 first moves every output buffer onto its pin. On this database it moved 29 buffers, from 2.8 um (``scan_out[0]``) to 46.4 um (``tgt_mean[15]``). The hold patch then put 18 delay cells on the 19 ends under 5 ps, with none left, and the stage legalized 47 new or moved cells and routed their 94 nets again beside the wires that stay. It was started three times:

- Start 1 (commit 4c8d0d7) took off only the 94 nets. Its detailed route stopped on DRT-1231 in the first iteration at the SE pin of ``g_group[1].u_pass2.g_lane[1].u_lane.old_state[0][6]``, and after the restart at the SE pin of ``check_read_data[352]``; the end of the last session stopped it in its third attempt.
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

The stage-balance miss is new: run p15, with the same lane RTL (commit 1915937), read pass 2 s3 at 772.3 ps and all nine stages within 732.8 to 813.0 ps. The synthesis estimates of the rebalance (pass 1 s3 399.8 ps, pass 2 s3 348.5 ps, ``stage_rebalance_synthesis.rst``) are closer to this run's figures than to run p15's; why the two layouts differ by about 320 ps on the s3 stages was not traced then. These figures were timed without wires ("Stage balance with the wire parasitics" below). The port-view miss is the one of run p15, on the same arcs: the output buffers were not moved, since that is done in the touch-up stage.

Whole sign-off run on the layout finished from the ECO stage
------------------------------------------------------------

``signoff run signoff/ldpc_slice.toml --record -j 5`` on the same finished layout ran from 10:57 to 12:45 UTC and ended SIGNOFF FAIL: 24 checks passed, slack, clocks and electrical failed with the figures above, rtl was open on the two rows of ``signoff/pending`` (9,030 of 41,358 registers, 1,596 of 2,286 macro inputs), and frozen, antenna, rebuilt, levels, faults and record had nothing to judge. Among the passes: size (203,913 cells), bench 13 of 13, gatesim 20 of 20, equiv 6 of 6, mutants (the same three survivors), lvs 7 of 7, ir (VDD 1.64%, VSS 1.45%) and power (139.3 mW at TT). It wrote ``signoff.csv``.

Touch-up stage, second version (commit a147752)
-----------------------------------------------

The touch-up stage was rewritten to mend, on the ECO stage's database and its SPEF, every miss that sign-off had read, and to change as few wires as possible.

- Setup: every LVT cell on the worst path of each end under 10 ps at SS (``scan_en`` at 0) became its SLVT twin. The twins differ from the LVT cells only in the threshold implant (the kit's LEF views have the same size and pins), so no wire moves. One round swapped 119 cells on 19 ends, and the stage's setup then read +13.3 ps, so the setup repair that follows the swaps did not run.
- Port-register skew: ``level_variance[64]`` and ``[89]``, 44.8 ps before the mean clock arrival, got one BUFx2 in front of their two clock pins.
- Slew: the ECO stage's slew patch with a margin of 5 ps put three buffers on the three nets over 315 ps.
- The 29 output buffers moved onto their pins and the hold patch put 18 delay cells on the 19 ends under 5 ps, as in the first version.

The stage legalized 51 new or moved cells and took the wires off 102 nets. The swaps left the estimator a record of changed nets, which stopped the next buffer insertion (EST-0104, at the first try of this version); the stage now estimates the parasitics and reads the SPEF again after the swaps.

Routing those nets alone took four more tries. With the guides of every other net deleted, so that the router would see only the changed nets, it still stopped on DRT-1231 at the scan-enable pin of ``g_group[1].u_pass2.g_lane[1].u_lane.old_state[0][6]``, whose net it had not touched, and the restart could not route that net again without a guide. On the stock flow's ``gcd`` the same deletion left four markers on an untouched clock net that the router could not mend, and ``check_drc`` on that design's routed database, whose route had ended with none, counted five. The version that ran keeps all guides, runs ``pin_access`` once (16 min), and then starts ``detailed_route -no_pin_access`` with three iterations, the router's incremental ones, taking off the wires of each net at whose pin it stops. It stopped at the scan-enable pins of ``old_state[0][6]``, ``check_read_data[352]`` and ``g_group[7].u_pass2.g_lane[0].u_lane.new_state[2][9]`` (a few minutes each) and ended at the fourth start, 23 minutes, with 991 markers, 130 of them on the nets that it had routed. The stage took 68 minutes (17:23 to 18:31 UTC).

Repair route stage
------------------

A new stage, ``flow/reroute.tcl``, runs the router's repair iterations on the touch-up database (``pin_access``, then ``detailed_route -no_pin_access`` with ten iterations and the same restarts). Read back there, the layout showed 16 markers (shorts, spacing and end-of-line rules on M2, M3 and V5). The three incremental iterations left 16, the fourth 2 and the sixth none, in 22 minutes at the first start; the stage took 39 minutes. Finishing now starts from this stage (``make handoff``, 15 minutes).

Sign-off on the touch-up database, before the repair route
----------------------------------------------------------

The touch-up database was finished on its own and judged with ``signoff run --only slack,electrical,clocks -j 1`` on a copy of its final files (``-D flow=FOLDER``). Slack passed 36 of 36 items: setup +13.1 ps at SS, +178.7 at TT and +230.0 at FF; hold +11.0, +3.1 and +2.3 ps, the last on ``scan_in[9]`` to the SI pin of ``old_state[2][6]`` of group 5, the end that the hold patch took. Electrical passed 13 of 13, worst slew 303.5 ps at SS. Its routing was not checked, since the repair route changes it.

Final layout: own checks and whole sign-off run
-----------------------------------------------

Own checks on the final database (``make -k check-vt-mix check-stage-balance check-scan check-views report-clock-tree``):

========================= ======== ======================================================================================
Check                     Verdict  Figures
========================= ======== ======================================================================================
``check_stage_balance``   FAIL     the same figures as on the layout finished from the ECO stage: mapper s1 761.1 ps,
                                   pass 1 s3 453.6 ps and pass 2 s3 455.3 ps below the 583.5 ps floor
``check_vt_mix``          PASS     SLVT 0.69% of 234,130 cells
``scan_shift_sim``        PASS     16 chains, 41,175 scan flops shifted intact
``check_pins``            PASS     136 pins, 356 shapes
``check_port_views``      PASS     798 arcs at the three corners within 5 ps of the database's port slacks
``report_clock_tree``     report   on the tree stage's database (placement estimates): skew 90.5 ps at SS, 71.0 ps at TT
========================= ======== ======================================================================================

The port views now agree with the layout, since the output buffers sit on their pins. Stage 3 of each pass holds only the 7-bit subtraction since commit 1915937, and its figures here are close to that RTL's synthesis estimates (399.8 and 348.5 ps); run p15's longer s3 paths (772.3 ps for pass 2) cannot be read again, since its database is gone. The miss stood in ``signoff/pending`` until these figures were found to be timed without wires (next section).

``signoff run signoff/ldpc_slice.toml --record -j 5`` on the final layout ran from 19:42 to 21:38 UTC and ended SIGNOFF OPEN: 27 checks passed, rtl was open on its two pending rows as before (9,030 of 41,358 registers and 1,596 of 2,286 macro inputs; the tool row was tried again on sign-off 1.6d and fails the same way), and nothing failed. Slack passed 36 of 36 items (setup +13.1 ps at SS, +178.7 at TT, +230.0 at FF; hold +11.0, +3.1 and +2.3 ps, the same figures as on the touch-up database), electrical 13 of 13 (worst slew 303.5 ps), clocks 10 of 10 (port-register skew at most 28.5 ps at SS), routing 5 of 5 (2,364,193 um, 0 of 236,344 nets open), drc 3 of 3, lvs 7 of 7, equiv 6 of 6, gatesim 20 of 20, ir (VDD 1.64%, VSS 1.45%) and power (139.3 mW at TT). It renewed ``signoff.csv``.

Stage balance with the wire parasitics
--------------------------------------

The stage-balance figures above were timed without a single wire. ``make check-stage-balance`` ran ``scripts/check_stage_balance`` on the final database without a SPEF, so the script extracted the wires itself with ``extract_parasitics`` and then timed. The timer sees parasitics only through ``read_spef``, never that command's own result, so every net was timed with its pin loads alone. A session of OpenROAD on the final database with the flow's SDC reads, from ``report_parasitic_annotation``::

    Found 236392 unannotated drivers.      before read_spef
    Found 169 unannotated drivers.         after read_spef of final.spef

The 169 left are tie cells and clock-load cells, none of which drives a routed net. On the stock flow's ``gcd`` the worst slack read +18.5 ps both before and after ``extract_parasitics``, and -3.5 ps once its result was written out and read back. Runs p15 and earlier were checked with ``--spef`` and are not affected.

Commit 0399518 makes the check and the clock-tree report write their own extraction out and read it back, fail when any driver of a routed net has no parasitics, and has ``make check-stage-balance`` pass the final SPEF. With the read-back taken out, the check's test fails on the new guard. Read again on the final database:

=========== ============= =============== ===================
Stage       No wires (ps) Final SPEF (ps) Sign-off SS SPEF (ps)
=========== ============= =============== ===================
mapper s1   761.1         804.6           804.6
mapper s2   638.5         841.7           841.7
mapper s3   737.3         807.5           807.5
pass 1 s2   629.0         730.1           730.1
pass 1 s3   453.6         725.2           725.2
pass 1 s4   636.3         764.2           764.2
pass 2 s2   698.0         856.4           856.4
pass 2 s3   455.3         690.5           690.5
pass 2 s4   625.3         782.4           782.4
=========== ============= =============== ===================

The check passes: the slowest stage is pass 2 s2 at 856.4 ps, and pass 2 s3 at 690.5 ps is 11.7 ps above the 678.8 ps floor. Its own extraction, with no SPEF given, gives the same nine figures. The worst path of pass 1 s3 starts at a rotator's stage-B register, which synthesis names after group 0's ``posterior[61]``, and ends at group 7's lane 5. Of its 615.0 ps from clock pin to data pin, 146.0 ps is the register, 192.2 ps the wire across the lane band with its two BUFx3 and 276.8 ps the subtraction. So stage 3 reaches the band through that wire, as on run p15 (772.3 ps for pass 2 s3): at synthesis the two s3 stages read 399.8 and 348.5 ps. A placement that put the lanes beside the rotators' outputs would take them out of the band.

The ``check_stage_balance`` row was taken out of ``signoff/pending``. The layout finished from the ECO stage was read only without wires, and its database is gone, so it was not read again.

The own clock-tree report, with the same mend, was then read on the final database with its SPEF: insertion delay 492.2 to 583.1 ps at SS (mean 539.6 ps, skew 90.9 ps), 370.6 to 442.0 ps at TT (mean 406.0 ps) and 300.7 to 361.9 ps at FF (mean 330.3 ps), with the same means as sign-off's clocks check.

Not run
-------

The routing check on the touch-up database before the repair route was not run.
