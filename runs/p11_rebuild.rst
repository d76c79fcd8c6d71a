Run p11: rebuilt from synthesis with a 10 ps hold margin after the tree
=======================================================================

Run p11 is the RTL of 37f33b4 rebuilt from synthesis on a new machine, whose cache held none of run p10's databases, with commit af834d5: the hold patch after the tree keeps 10 ps instead of 15 ps, and every other stage is as in run p10. It ran with eight threads in ``build/flow`` from 20:52 UTC.

Stages to the tree
------------------

Synthesis, floorplan, grid, scan, placement, cloning and the tree took 25 minutes in all (synthesis 3.7 min, scan 10.5 min, placement 3 min, cloning 3.6 min, tree 3.5 min). The tree stage repeated run p9's figures exactly (637 clock-gate copies, a ``scan_en`` tree of 2,364 buffers in 5 levels, 523 delay buffers added and 2 removed for a target of 573.2 ps at SS), and ``scripts/check_fanout`` on the cloning database passes as on run p8 (41,062 registers within 24 loads, 510 clones).

Repair stage
------------

Setup repair with ``scan_en`` at 0 went from -138.6 ps to -23.7 ps (99 ends left), as on runs p9 and p10. The hold patch with 10 ps took seven rounds (5,702 ends under the margin in the first, then 1,234, 592, 373, 133, 72 and 5) and put in 7,613 delay cells, against 27,595 at 15 ps (run p10) and 4,636 at 5 ps (run p9); three ends stayed under 10 ps. The stage took 17 minutes. Its report reads a design area of 57,765 um2 (57%) and 241,709 cells (run p10: 58,981 um2 and 261,691).

The clock arrivals in a path report are derated, the launch late and the capture early by 5%, and the report gives the common part of the tree back as clock reconvergence pessimism. On this database the path from ``u_decoder.u_extractor.capture_step[1]`` to ``held_bits[0]`` launches at 573.3 ps and captures at 499.0 ps, with 50.6 ps of pessimism given back, so 23.7 ps of skew and derate work against it, not 74 ps. Run p10's record had read the difference of such arrivals as skew; its sentence is corrected.

The rtl check with a retimed entry
----------------------------------

Sign-off's help names ``[[retimed]]`` for registers that synthesis moves. With an entry for ``u_write_buffer.spill`` and ``u_write_buffer.hold_mask``, whose bits synthesis folds and re-encodes into 12 unnamed flops, the check alone on run p11's placed database (``signoff run --only rtl``, 18 minutes) still failed 528 of 40,906 registers: the 512 ``buffer_data`` slot bits and four ``head`` bits unmatched, eight of rotator 0's pass-1 ``block_shift`` bits unmatched (the check notes that no retimed register reaches them), and four ``hold_llr`` bits that differ, with 14 reciprocal and three square bits undecided. Run p7 had left 532 without the entry. The entry does not describe what synthesis did to the slot registers, so it is not kept, and the pending row says so.

Global route
------------

The first resistance-aware route ended with no overflow (M2 39.9%, M3 38.9%, M4 39.4%, M5 23.0%, M6 28.5%, M7 10.0%; 2,792,672 um). Electrical repair put 1,008 buffers on 570 nets. Setup repair with ``scan_en`` at 0 and the 80 ps margin went from -127.5 ps on 4,475 ends to +6.5 ps (1,833 ends inside the margin, none failing). The hold patch at 10 ps took 504 ends to 8 in four rounds (586 delay cells); the eight left are ``old_message_s2`` bits of four pass-2 lanes in lane group 4, down to -1.6 ps, where no connection of their paths had the 60 ps of setup slack that the patch asks. After the incremental routes M6 held 50.6% and M7 31.6% of their derated tracks. The stage took 85 minutes.

The final resistance-aware route from scratch ended with no overflow (M2 40.3%, M3 39.0%, M4 40.5%, M5 23.1%, M6 29.3%, M7 10.2%; 2,836,718 um). The stage report reads a design area of 58,026 um2 (57%), 243,430 cells and SLVT at 0.7%.

Setup on the global-route database, read by a session of its own with ``scan_en`` at 0, is -77.4 ps, where the repair had ended at +6.5 ps on the parasitics of the incremental routes. The repair sees nets that the plain incremental routes have put on M6 and M7, and the final route from scratch puts many of them back on the lower layers. The worst paths now end on long wires between a strong buffer and one far load:

::

    rotator 4 pass-2 window copy[3] -> lane group 0 pass-2 posterior[278]   -77.4 ps
      place35797/Y (BUFx10, 11 loads, 38.4 fF)  ->  _350619_/Y (OA211x2)   235.9 ps
    rotator 3 pass-1 g_high[9] copy[3] -> rotator 3 pass-1 coarse_s1[74]    -61.5 ps
      wire49257/Y (BUFx16f, 8 loads, 49.3 fF)   ->  place38148/Y (BUFx2)    312.2 ps

(The delay of an output pin there includes the wire to its cell's input.) One launching copy, rotator 3's pass-1 ``g_high[9].copy[3]``, starts 19 of the 30 worst paths. Run p10 had ended its repair at -86.6 ps and read -86.2 ps on its global-route database, so there the final route did not change the worst figure; here it cost 84 ps.

Variants beside the run
-----------------------

Two variants of the repair and global-route stages ran beside run p11 from its tree database, each in a work tree of its own, and were stopped once run p11's repair had ended better than theirs:

============================================ ====================== ========================= ===================================
Variant                                      Delay cells after tree Setup repair at global     Stopped
                                                                    route (start, end)
============================================ ====================== ========================= ===================================
p11: 10 ps after the tree, 10 ps at global   7,613                  -127.5 to +6.5 ps          (routed)
route
b: 5 ps and 5 ps (run p9's margins)          4,636                  -103.8 to -75.4 ps         after its hold patch (4 rounds, 0
                                                                                               left)
c: run p11's repair database, 30% of nets    7,613                  -55.0 to -28.6 ps          after setup repair
resistance-aware instead of 10%
============================================ ====================== ========================= ===================================

Variant b repeats run p9's figures through the repair stage (the same 4,636 delay cells), yet its electrical repair at global route put 973 buffers on 555 nets against run p9's 981 on 556, and its setup repair ended at -75.4 ps, where run p9's had ended at +7.1 ps. Variant c started 72 ps better than run p11, since more nets lie on M6 and M7, and still ended 35 ps worse. The repair works on the worst tenth of the ends inside its margin, three passes each, and its end point varies by tens of picoseconds between such close starts, so none of these figures ranks the hold margins.

The final route and its critical nets
-------------------------------------

The global-route trial script (``scripts/global_route_trial.tcl``, four threads, slow corner) routed run p11's global-route database again from scratch while detailed routing ran:

=========================================== ================= =========== =================================================
Final route from scratch                    Setup (scan_en 0) TNS         Guide spans M2 / M3 / M4 / M5 / M6 / M7 (gcells)
=========================================== ================= =========== =================================================
in the stage (resistance-aware, 10%)        -77.4 ps          n/a         not read
trial, resistance-aware, 10%                -1.7 ps           -1.7 ps     436,961 / 659,122 / 553,255 / 351,010 / 337,902 / 108,031
trial, resistance-aware, 30%                -12.0 ps          -34.0 ps    438,250 / 662,251 / 553,716 / 353,015 / 336,950 / 106,786
=========================================== ================= =========== =================================================

The router picks the nets that it keeps on the upper layers by their setup slack when it is called. The trial loads the database, which estimates parasitics from placement, so it picks the nets that are critical on placement estimates, as the stage's first route does. The stage's final route was called on the parasitics of the incremental routes, on which the repaired paths have slack because their nets lie on M6 and M7, so it did not pick those nets and put many of them low. A copy of the final step alone (placement estimates, then the stage's route call with both corners loaded), saved and read back by a session of its own, read the same -1.7 ps, so a reading of a saved database agrees with the session that routed it.

The stage now estimates parasitics from placement before its final route (commit in the table of runs). On run p11's netlist that is worth 76 ps at global route. It has not yet been detail-routed.

Detailed route
--------------

Detailed routing of the stage's guides (the -77.4 ps ones) took 72 minutes from 22:59 UTC: 11 minutes of pin access and seven iterations (71,913 violations after the first, then 12,167, 9,808, 416, 23, 2 and 0), with 2,398,302 um of wire, 2,632,989 vias and a peak of 24.6 GB; no antenna violation. ``make finish ECO=0`` wrote the final database, GDS, SPEF and the three timing views by 00:25 UTC (14 minutes).

Where routing costs setup
-------------------------

A session of its own read the finished layout with its SPEF at SS and ``scan_en`` at 0, and the same start and end pairs on the global-route database (scratch scripts, not committed). The worst end is -159.3 ps, from rotator 3's pass-2 ``g_low[9].copy[3]`` to ``posterior[223]`` of lane group 0's pass 2, which read -42.1 ps at global route:

====================================================================== ============ ========= ========
Path (launching copy register to capturing register)                   Global route Routed    Lost
====================================================================== ============ ========= ========
rotator 3 pass 2 ``g_low[9].copy[3]`` to group 0 ``posterior[223]``    -42.1 ps     -159.3 ps 117.2 ps
rotator 4 pass 2 ``g_window[0].copy[3]`` to group 0 ``posterior[278]`` -77.4 ps     -141.5 ps 64.1 ps
rotator 3 pass 1 ``g_high[9].copy[3]`` to ``coarse_s1[12]``            -52.3 ps     -98.1 ps  45.8 ps
rotator 3 pass 2 ``g_low[9].copy[3]`` to group 0 ``posterior[224]``    +2.0 ps      -93.7 ps  95.7 ps
write-select copy 128 to ``u_p5`` write data 93                        +10.9 ps     -52.7 ps  63.6 ps
====================================================================== ============ ========= ========

Of the 60 worst routed ends, the 40 that start at rotator 3's pass-1 copy lost 23 to 46 ps each, and the posterior ends 42 to 117 ps. The capturing registers' clocks arrived 4 to 22 ps later than at global route, which helped. The loss lies in the data paths, on the stages whose delay includes a long wire: an ``AO21x1`` whose input wire and cell took 210.4 ps at global route took 282.8 ps routed, an ``OA21x2`` 240.7 then 285.3 ps, a ``BUFx5`` 175.0 then 207.9 ps, and the ``BUFx2`` behind ``wire49257`` 312.1 then 338.8 ps; short stages after such wires lost 15 to 20 ps each from the slower slews. These are the nets that the final route had put on the lower layers, so the same comparison on guides from placement estimates (below) is the one that tells what routing costs once the long nets stay high.

Judged as routed
----------------

A copy of the finished layout in ``/var/cache/etretat-ldpc/p11_final`` was judged by ``signoff run signoff/ldpc_slice.toml --only slack,electrical -D flow=FOLDER -j 2 --out FOLDER/out_timing`` (37 min). The drc and clocks checks were started beside it and stopped after five minutes to give the second detailed route below its memory, so they were not run on this layout.

==================== ===================================================================================== =========================
Check                Run p11 as routed                                                                     Run p10 as routed
==================== ===================================================================================== =========================
setup, SS            -159.3 ps, 108 of 85,375 ends, TNS -4.74 ns (rotator 3 copy to group 0 posterior)     -176.3 ps, 87 ends
setup, TT / FF       met / met                                                                             -17.9 ps / met
hold, SS / TT        -20.0 / -20.1 ps, 2 ends, ``scan_in[13]`` into a rotator 5 pass-2 scan input          -12.1 / -6.1 ps
hold, FF             -18.1 ps, 267 ends (TNS -0.82 ns), the same port first, then rotator copies to        -3.7 ps, 8 ends
                     ``coarse_s1`` of rotator 1's pass 2 at -10 to -12 ps
slew, SS / TT / FF   216 / 161 / 139 pins over 320 ps, worst 869 ps at the data pins of rotator 3's pass-1    289 / 194 / 187
                     ``g_high[22]`` and ``g_high[23]`` copy registers
==================== ===================================================================================== =========================

Sign-off's setup figure at SS equals the own reading above (-159.3 ps on the same end). Both modes give the same hold figures.

The project's own checks on the final database with its SPEF: ``scripts/report_clock_tree`` reads registers at 494.9 / 529.4 / 562.9 ps at SS (skew 68.0 ps), 370.4 / 401.7 / 429.8 ps at TT (59.3 ps) and 300.1 / 329.0 / 354.2 ps at FF (54.1 ps), with the SRAMs 1.7 to 40.4 ps before the register mean at SS (``u_output.u_d`` earliest). ``scripts/check_vt_mix`` passes (SLVT 0.76% of 234,385 cells). ``scripts/check_stage_balance`` fails, with pass 2 s3 the slowest at 926.2 ps, over the period since it holds failing ends:

=========== ========== ==================
Stage       Registers  Period used (ps)
=========== ========== ==================
mapper s1   332        830.6
mapper s2   916        844.4
mapper s3   65         830.2
pass 1 s2   328        731.9 (below)
pass 1 s3   512        843.6
pass 1 s4   3,584      690.2 (below)
pass 2 s2   640        828.2
pass 2 s3   736        926.2 (slowest)
pass 2 s4   1,792      622.6 (below)
=========== ========== ==================

The floor is 748.6 ps. The layout picture is ``layout_p11_routed.png``.

Run p12: the final route from placement estimates, detail-routed
----------------------------------------------------------------

Run p12 is run p11's global-route database routed again from scratch by the final step of the global-route stage as of commit 4cbccc1, run alone (a copy of that step: load the database, which estimates parasitics from placement, reserve the layers and call the stage's resistance-aware route), saved in ``/var/cache/etretat-ldpc/trials/rerouted``, then detail-routed by ``flow/route.tcl`` with eight threads from 00:31 UTC and finished as routed by ``flow/finish.tcl``. The whole stage as committed runs its repair before that step, so ``make groute`` on a new machine repeats the repair and may not give this database exactly; that has not been compared.

Detailed routing took 65 minutes: 11 minutes of pin access and nine iterations (71,965 violations after the first, then 11,566, 9,578, 516, 36, 8, 4, 4 and 0), with 2,401,237 um of wire, 2,636,043 vias and a peak of 24.4 GB; no antenna violation. Finishing without the ECO stage took 7 minutes (no timing views) and the GDS under a minute.

A session of its own read the finished layout with its SPEF at SS and ``scan_en`` at 0: the worst end is -60.7 ps, and 36 ends fail (TNS -0.64 ns), against -159.3 ps on run p11 as routed. The same start and end pairs on run p12's global-route database show what routing costs on these guides:

============================================================================== ============ ======== =======
Path (launching register to capturing pin)                                     Global route Routed   Lost
============================================================================== ============ ======== =======
write-select copy 128 to ``u_p5`` write data 93                                +10.7 ps     -60.7 ps 71.4 ps
rotator 4 pass 2 ``g_low[12].copy[3]`` to group 0 lane 1 ``posterior_bits[4]`` +0.0 ps      -49.3 ps 49.3 ps
rotator 4 pass 2 ``g_low[18].copy[3]`` to group 0 lane 6 ``posterior_bits[4]`` +39.1 ps     -37.1 ps 76.2 ps
rotator 3 pass 2 ``g_high[7].copy[3]`` to ``coarse_s1[245]``                   +4.0 ps      -37.0 ps 41.0 ps
rotator 3 pass 2 ``coarse_s1[224]`` to group 0 ``posterior[217]``              +50.9 ps     -27.5 ps 78.4 ps
============================================================================== ============ ======== =======

So with the long nets kept high, the final route is worth about 100 ps of routed setup on this netlist, and detailed routing still costs 26 to 78 ps on the worst paths, as on runs p5, p8 and p10 (71 to 90 ps). The 80 ps setup margin at global route covers that loss only where the repair reaches it, and it ended with 1,833 ends inside the margin.

``signoff run signoff/ldpc_slice.toml --only slack,electrical -D flow=FOLDER -j 4 --out FOLDER/out_timing`` on run p12's finished layout (34 min) read setup -60.7 ps at SS in func (36 of 85,375 ends, TNS -0.64 ns, from write-select copy 128 to ``u_p5``'s write data 93), equal to the own reading; TT and FF meet setup. Hold misses by 17.2 ps at SS (2 ends), 18.5 ps at TT (3 ends) and 17.0 ps at FF (34 ends, TNS -0.07 ns), ``scan_in[13]`` first at every corner, in both modes. Slew: 225, 147 and 136 pins over 320 ps at SS, TT and FF, worst 886 ps at the data pins of rotator 3's pass-1 ``g_high[22]`` and ``g_high[23]`` copy registers. The drc and clocks checks were not run on it. ``scripts/check_stage_balance`` fails as on run p11: pass 2 s3 slowest at 915.8 ps, pass 1 s2 (718.5), pass 1 s4 (686.5) and pass 2 s4 (623.9 ps) below the 738.2 ps floor. Its placement is run p11's, so ``layout_p11_routed.png`` shows it too.

Next
----

- Run the global-route stage as committed (repair, then the final route from placement estimates) and detailed routing, about 2.6 hours from the repair database, so that the layout that the ECO stage starts from comes from committed scripts, and compare it with run p12.
- Run the ECO stage on that routed database, for the 26 to 78 ps that detailed routing still costs on the worst paths, the hold misses at FF (rotator copies into ``coarse_s1``) and the slew pins.
- ``scan_in[13]`` misses hold at SS in sign-off by 20 ps, although the stages keep 10 ps of hold on every end. Sign-off times the port from the early arrival of one reference register (494.7 ps at SS) to a rotator register clocked late (571.4 ps), with two cells between them. Whether the flow's constraints pick the same reference register and corner was not read.
- The stage-balance check's figures move with the failing ends (pass 2 s3 over the period here), so it can pass only once setup is met.
