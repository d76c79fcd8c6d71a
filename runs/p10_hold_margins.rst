Run p10: hold margins split between the repair and global-route stages
======================================================================

Run p10 is run p9's tree database (RTL 37f33b4, synthesized at run p7; ``scan_en`` tree and latency balancing of run p9) taken from the repair stage onwards with commit 5233ff9: the hold patch after the tree keeps 15 ps on placement estimates, and the one at global route 10 ps on global-route parasitics. It ran with eight threads in ``build/flow`` (``make finish ECO=0``) from 15:28 UTC.

Repair stage
------------

The hold patch with 15 ps took eight rounds (23,357 ends under the margin in the first, then 3,034, 1,089, 625, 222, 102, 10 and 3) and put in 27,595 delay cells, against 4,636 in six rounds at 5 ps on run p9. Most ends of this design sit between 5 and 15 ps of hold at this stage. The stage report reads a design area of 58,981 um2 (58% of the core), 261,691 cells and SLVT at 0.3%.

Setup with ``scan_en`` at 0 on the repair database, read by a session of its own on placement estimates, is -24.0 ps on 81 ends (TNS -0.41 ns), the same as run p9's -23.7 ps on 99 ends. None of the 81 failing paths passes through a delay cell of the patch, so the wider hold margin did not cost setup there.

Global route
------------

The first resistance-aware route ended with no overflow (24 min 12 s). Electrical repair put 997 buffers on 557 nets, and the incremental route after it again took M6 to 51% and M7 to 32% of their derated tracks (run p9: 50% and 32%). Setup repair with ``scan_en`` at 0 and the 80 ps margin started from -178.7 ps on 4,564 ends and ended at -86.6 ps (3,247 ends inside the margin), where run p9's same step had ended at +7.1 ps from -162.2 ps. The hold patch at 10 ps found 191 ends under the margin and took them to none in two rounds (211 delay cells); the whole stage took 89 minutes (15:47 to 17:16 UTC), where run p9's patch at 15 ps alone had not ended its first round in two hours.

The final resistance-aware route of the repaired netlist ended with no overflow (22 min 10 s) and brought the upper layers back down:

======== ========================= =========================== ===============
Layer    After the first route     After the incremental route After the final
======== ========================= =========================== ===============
M2       40.2%                     21.1%                       40.9%
M3       39.3%                     21.6%                       39.6%
M4       39.4%                     34.0%                       40.8%
M5       23.4%                     23.8%                       23.8%
M6       29.3%                     51.0%                       29.8%
M7       10.3%                     32.1%                       10.4%
======== ========================= =========================== ===============

Setup on the global-route database, read by a session of its own with ``scan_en`` at 0, is -86.2 ps on 332 ends (TNS -6.61 ns). The worst path runs from a pass-2 copy register of rotator 3 to ``posterior[223]`` of lane group 0's pass 2, through an ``OA21x2`` of 161.9 ps and a ``NOR2x1`` of 139.5 ps on long wires. The second runs from rotator 0's ``block_shift[7]`` to a copy register of rotator 1 through a chain of placement-repair buffers, one of which (a ``BUFx2``) takes 471.8 ps. On both the launching register's clock arrives 554 to 568 ps and the capturing one's 488 to 491 ps. These arrivals carry the late and early derates of 5%, and the same reports give the common part of the tree back as clock reconvergence pessimism, so the skew that works against these paths is much smaller than their difference (this sentence first read it as 65 to 80 ps of skew; see run p11's record). Why the setup repair ended so much worse than run p9's on the same netlist before the patch was not found; the delay cells are not on the failing paths.

ECO stage trial on run p8's routed database
-------------------------------------------

Beside the run, the ECO stage of commit 5233ff9 (restart on every pin that an attempt names with DRT-1231) ran on run p8's routed database and its SPEF in ``/var/cache/etretat-ldpc/eco_test`` (six threads for repair, eight for routing) from 15:29 UTC. Its repair repeated run p9's trial: 143 nets with slew violations buffered, setup repair with ``scan_en`` at 0 from 59 failing ends to none, the hold patch over four rounds with one end left, 962 cells new, resized or moved and 1,567 nets to route again. The first attempt of detailed routing stopped on DRT-1231 at ``old_state[1][4]`` of pass 2 lane 4 in group 4, the second at ``coarse[1269]`` of rotator 2's pass 1 and ``coarse_s1[43]`` of its pass 2 (the pin that the earlier restart, taking only the first pin, had left), and the third routed through. Its ten iterations went from 10,739 violations to 5,619 (31 min 25 s, peak 30.5 GB), and the stage wrote its database at 17:13 UTC:

======================== ======
Violation type (router)  Count
======================== ======
Short                    2,979
Lef58EolKeepOut          1,770
Metal Spacing            324
Lef58CutSpacingTable     280
Lef58SpacingEndOfLine    227
Cut Short                39
======================== ======

Run p8's own detailed route had ended at 266 violations. The incremental route of the changed nets among fixed neighbours does not converge on this block (342 fewer violations over the last nine iterations), so the ECO stage now takes every signal wire off after the incremental global route and routes again from the guides (commit ea2eae0), as a full detailed route. That version has not yet run.

Detailed route
--------------

Detailed routing of the final guides started at 17:16 UTC and ended its ninth iteration with no violation (75,314 after the first iteration, then 13,205, 10,236, 468, 41, 20, 16, 16 and 0), in 1 h 13 min of routing after pin access (peak 25.3 GB), with 2,434,654 um of wire and 2,748,211 vias; the stage wrote its database at 18:49 UTC. Run p8's detailed route had ended at 266 violations over ``u_p3``, where its incremental routes had filled M6; here the guides came from the final route from scratch, with M6 at 30%.

Finished as routed and judged
-----------------------------

``make finish ECO=0`` wrote the final database, GDS, SPEF and the three timing views by 19:10 UTC. A copy of the finished layout in ``/var/cache/etretat-ldpc/p10_final`` was judged by ``signoff run signoff/ldpc_slice.toml --only drc`` and ``--only slack,electrical,clocks``, each with ``-j 4`` and its own ``--out``, from 19:11 UTC:

==================== ===================================================================================== =========================
Check                Run p10 as routed                                                                     Run p8 as routed
==================== ===================================================================================== =========================
drc                  passes (216 of 1,080 windows, 37.6 min); only the pending row failed, with            17 markers at ``u_p3``
                     nothing under it, and it is removed
setup, SS            -176.3 ps, 87 of 85,375 ends, TNS -2.74 ns (rotator 3 copy to group 0 posterior)      -38.5 ps, 37 ends
setup, TT / FF       -17.9 ps (4 ends, rotator 0 ``block_shift[7]`` to a rotator 1 copy) / met             met / met
hold, SS / TT        -12.1 / -6.1 ps, 2 ends, ``scan_in[12]`` into a pass-2 lane register's scan input     -9.2 / -6.3 ps
hold, FF             -3.7 ps, 8 ends, scan links inside rotator 3                                          -9.4 ps, 236 ends
slew, SS / TT / FF   289 / 194 / 187 pins over 320 ps, worst 1,158 ps at ``place35785/A``                  271 / 105 / 80
==================== ===================================================================================== =========================

Setup at SS lost 90 ps from the global-route reading (-86.2 ps) to the routed layout, on the same worst path, as runs p5 and p8 lost 78 and 71 ps. Hold lost up to 13 ps at FF against the 10 ps margin of global route, and the misses left are few and small. The worst slew pin is the input of the ``BUFx3`` after the ``BUFx2`` that took 471.8 ps at global route; none of the 289 pins is a clock-gate scan enable. The clocks check passes (67.5 min; only the pending row failed, with nothing under it, and it is removed): run p5's register clock pin at 75.7 ps of slew at TT is gone.

The project's own checks on the final database, with its SPEF: ``scripts/report_clock_tree`` reads registers at 501.1 / 531.4 / 569.6 ps at SS (skew 68.5 ps; run p8 as routed 90.5 ps), 372.5 / 401.0 / 432.5 ps at TT (60.0 ps) and 300.0 / 326.8 / 355.8 ps at FF (55.8 ps), with the SRAMs 2.0 to 40.9 ps before the register mean at SS (``u_output.u_d`` earliest). ``scripts/check_vt_mix`` passes (SLVT 0.57% of 253,943 cells). ``scripts/check_stage_balance`` fails: mapper s1 is the slowest stage at 755.3 ps, and pass 1 s2 (444.2), pass 1 s4 (528.5), pass 2 s3 (575.8) and pass 2 s4 (499.1 ps) lie below the 577.7 ps floor.

The layout picture is ``layout_p10_routed.png``.

Next
----

The ECO stage as of commit ea2eae0 (repair on extracted parasitics, then every net routed again from the guides) is the step to take on this routed database: about 10 minutes of extraction, half an hour of repair and a full detailed route of about 1 h 40 min. The long rotator paths that the global-route repair left at -86 ps, and the buffer chain behind the worst slew pin are the causes to read first.
