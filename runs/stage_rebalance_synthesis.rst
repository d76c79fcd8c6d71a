Lane stages rebalanced at synthesis
===================================

Run p12 as routed missed the stage-balance target. Pass 2 s3 was the slowest stage at 915.8 ps, and pass 1 s4 (686.5 ps) and pass 2 s4 (623.9 ps) lay more than 20% of the period below it, with pass 1 s3 at 855.9 ps and pass 1 s2 at 718.5 ps. Stage 3 of both passes was too long and stage 4 too short, so we moved logic across the s3/s4 boundary inside each lane. The stage count, the cycle schedule, the latencies and every output are unchanged.

Cause
-----

A session of OpenSTA read run p12's final netlist and SPEF at SS with its written SDC, and timed the registers of each stage in ``scripts/stage_map.tsv`` as ``scripts/check_stage_balance`` does (period less the worst slack at the D pins). It gave the check's figures exactly. Grouping the paths by their start register shows where the routed layout adds its delay:

========== ================================================== ========= ======== ========
Stage      Start registers of the longest path                Synthesis Routed   Added
========== ================================================== ========= ======== ========
pass 1 s2  check-state sign row (``sign_row``)                254.8     718.5    463.7
pass 1 s2  lane window copies (``g_window[*].window``)        340.9     703.0    362.1
pass 1 s3  rotator output (``posterior``)                     424.0     855.9    431.9
pass 1 s3  least magnitude (``least_s2``)                     572.5     715.4    142.9
pass 1 s4  sign of ``Q`` (``negative``)                       448.1     686.5    238.4
pass 2 s3  rotator output (``posterior``)                     513.6     915.8    402.2
pass 2 s4  signed ``R_new`` (``new_message_s3``)              426.4     623.9    197.5
========== ================================================== ========= ======== ========

The synthesis column is the netlist of commit 9816325 (the RTL of 37f33b4). The posteriors leave the rotators' stage-B registers over long wires (two or three buffers on the worst paths), so after routing they reach stage 3's logic about 400 ps later than at synthesis, clock skew between the rotator and lane registers included. Stage 3 then subtracted ``R_old``, clamped ``Q`` to ±31 and, in pass 2, signed ``R_new`` with the sign of ``Q``, all behind that wire. Stage 4 held less, the magnitude compares of pass 1 and the final add of pass 2.

Change
------

Commit 1915937 leaves stage 3 of each pass with the subtraction alone and registers the 7-bit difference.

- Pass 2 clamps ``Q`` in stage 4, gives ``R_new`` its sign there and adds it. The magnitude and parity of ``R_new`` pass through stage 3 in registers of their own (``new_magnitude_s3``, ``new_parity_s3``).
- Pass 1 drops the clamp. ``min(abs(Q), 15)`` and the sign of ``Q`` are the same before and after it, so stage 4 takes them from the 7-bit difference.
- Pass 1's offset of 1 moves to stage 2, which now registers the magnitude of ``R_old`` (``old_magnitude_s2``) with its sign. This lengthens pass 1 s2, which was close to the floor, by about 90 ps at synthesis.

The lanes gain 128 flops at 64 lanes (40,552 to 40,680), and the cell area grows from 27,218.2 to 27,246.9 um2.

Synthesis figures
-----------------

Both netlists come from ``flow/synth.tcl`` (LANES = 64), each in a build folder of its own. Each stage's figure is the period less the worst slack at the D pins of its registers in ``scripts/stage_map.tsv`` of the same commit, timed with the libraries and SDC of ``flow/synth_timing.tcl`` (SS, ideal clock, no wires, 27 ps of setup uncertainty) in a session that adds only the per-stage ``find_timing_paths -to`` queries.

=========== ========== ================ ================
Stage       Registers  9816325 (ps)     1915937 (ps)
=========== ========== ================ ================
mapper s1   312        652.7            624.8
mapper s2   916        580.1            582.1
mapper s3   61         674.3            685.4
pass 1 s2   328        340.9            427.5
pass 1 s3   512 / 576  572.5            399.8
pass 1 s4   3,584      448.1            526.1
pass 2 s2   640        580.5            574.8
pass 2 s3   736 / 800  515.1            348.5
pass 2 s4   1,792      428.0            531.9
=========== ========== ================ ================

The mapper's RTL did not change, so its movement (up to 28 ps) is ABC's variation between two netlists and bounds how closely these figures can be read. ``flow/synth_timing.tcl`` gives a worst slack of +169.4 ps on 9816325 and +202.6 ps on 1915937, both outside the lanes.

Expected routed figures
-----------------------

Adding each start class's routed delay from run p12 to the new synthesis figure of the same class gives an estimate, not a measurement, since a new placement moves these wires:

=========== ============== =================
Stage       Run p12 (ps)   Estimate (ps)
=========== ============== =================
pass 1 s2   718.5          790 (window copies)
pass 1 s3   855.9          760
pass 1 s4   686.5          755
pass 2 s2   843.4          838
pass 2 s3   915.8          743
pass 2 s4   623.9          727
=========== ============== =================

With the mapper stages unchanged (832.6 to 849.7 ps on run p12), the slowest stage would be near 850 ps and the floor near 672 ps, so every lane stage would sit at least 55 ps inside the band. That holds for a slowest stage of up to about 900 ps.

A first version also formed the signed ``R_old`` in pass 1's stage 2, as pass 2 does. It put pass 1 s2 at 540.9 ps in synthesis, and the window copies' routed delay would have taken that stage to about 903 ps, above every other stage, so it was not kept.

Verification
------------

All of these passed on commit 1915937:

- ``make ci`` (76 tests) and ``make check-stage-map``.
- ``bash tests/run_bench.sh``: 9 of 9 runs, codeword interval 6,000 cycles, latency 5,610 with a spread of 0, mapper latency 4.
- ``bash tests/run_bench_128.sh`` and ``scripts/check_bench_figures`` on it: interval 6,000, latency 4,536, spread 0.
- The decoder unit bench (``make -f tests/unit/decoder/Makefile``) at 128 and 64 lanes and with the canonical schedule.
- ``signoff run signoff/ldpc_slice.toml --only bench,coverage,mutants``: bench 12 of 12 items, coverage 100% of lines and branches, mutants 29 of 30 over all modules and 18 of 20 in control logic. The three survivors are the ones in ``mutants_07f068c.rst`` (scoreboard reset leaf, count exponent, P3 chip enable), and the three mutants drawn in the lanes and their package, and two in the lane groups, were caught. This run was made on the same code before two comments of the commit were reworded.

The old and new lane modules were also run side by side for 2,000,000 cycles of random inputs and random clock enables, with posteriors near ±31 in one cycle of four, and their outputs matched in every cycle. The same comparison failed at once with the clamp taken out of pass 2 or the wrong sign bit in pass 1. That comparison is not kept in the repository, since it needs the old RTL.

Not run
-------

The new RTL has not been placed or routed, so ``scripts/check_stage_balance`` has not been run on it and the stage-balance row in ``signoff/pending`` stands. Sign-off's equiv, rtl and gatesim checks were not run on the new netlist. ``make -f tests/unit/decoder/Makefile lint`` stops on three unused parameters of ``ldpc_code_pkg``, as it does on 9816325.

Layout (run p15)
----------------

The rebalanced RTL was built from synthesis with the flow of the main line (``make groute`` in a worktree of its own, at the merge 6047164's flow scripts, whose stages up to global route are those of commit 4cbccc1), beside runs p13 and p14. Synthesis to the tree took 33 minutes, the repair stage 10 and the global-route stage 69, on a loaded machine.

=================================================== ==================== =====================
Point                                               Run p11 (37f33b4)    Run p15 (1915937)
=================================================== ==================== =====================
Setup repair after the tree (``scan_en`` 0)         -138.6 to -23.7 ps   -185.5 to +1.3 ps
Hold-patch cells after the tree                     7,613                6,753
Setup repair at global route, start and end         -127.5 to +6.5 ps    -51.1 to +71.9 ps
Final global route (SS, ``scan_en`` 0)              -77.4 ps (1)         -86.0 ps, 6 ends
Slew pins at global route                           135 (2)              44
Overflow                                            0                    0
Cell area at global route                           34,278 um2           34,051 um2
=================================================== ==================== =====================

(1) Run p11's final route before commit 4cbccc1; run p12's, after it, read -1.7 ps. (2) The committed stage's own rerun of run p11's repair database.

All six ends of the final route's miss start at one register, rotator 3's pass-2 ``g_low[14].copy[3]``, and end at group 0's pass-2 posterior registers 213 to 220; the next path has +11.8 ps. These are read with ``scan_en`` at 0 on global-route parasitics in a session of its own. Detailed routing of run p15 started once run p14's ECO had left detailed routing; the stage-balance check has not yet run on it.
