Runs
====

One row per run that reached a stage. Slack figures are at the slow corner (SS) unless a column says otherwise, in ps. Area is standard-cell area in um2 without fill. A record of each run that decided something is in the ``.rst`` file named in the last column. Runs s1 and s2 used the RTL of the first integration, before it was committed at e0dbc12.

==== ============ ======= ================= ========= ========== ============ ========= ========== ============= =========================
Run  Commit       LANES   Stage reached     WNS (ps)  TNS (ns)   Hold WNS     Overflow  DRC count  Cell area     Record
==== ============ ======= ================= ========= ========== ============ ========= ========== ============= =========================
s1   (before)     128     synthesis         -125      -4.9       n/a          n/a       n/a        29,639        ``synthesis.rst``
s2   (before)     64      synthesis         -136      -14.7      n/a          n/a       n/a        27,492        ``synthesis.rst``
s3   3501b49      64      synthesis         +87       0.0        n/a          n/a       n/a        28,835        ``synthesis.rst``
s4   3501b49      128     synthesis         +125      0.0        n/a          n/a       n/a        30,001        ``synthesis.rst``
p0   (before)     128     global route      -80.6     -42.0      -14.7        28,980    n/a        36,338        ``p0_128_global_route.rst``
p1   3501b49      64      clock tree        +0.4      0.0        -16.3        n/a       n/a        32,071        ``p1_first_placement.rst``
p2   07f068c      64      global route      -22.9     -1.4       -153.7       602       n/a        33,300        ``p2_first_full_pass.rst``
p3   07f068c      64      global route      -179.1    -7.1       +0.8         0         87,256 (1) 34,570        ``p3_split_gates.rst``
p4   07f068c      64      clock tree        -3.5      -0.0       -25.8        n/a       n/a        n/a           ``p3_split_gates.rst``
p5   07f068c      64      sign-off (2)      -290.9    -5.89      -7.1 (FF)    0         259 (1)    34,715        ``p5_signoff.rst``
p6   37f33b4      64      global route (3)  -126.8    n/a        +2.5         0         n/a        33,701        ``p6_rebalanced.rst``
p7   37f33b4      64      global route (4)  +1.1      0.0        +4.5         0         n/a        33,649        ``p7_rebuild.rst``
p8   a3bc04a      64      routed (5)        -38.5     -0.59      -9.4 (FF)    0         17 (5)     33,729        ``p8_grid.rst``
p9   (6)          64      repair (6)        -23.7     n/a        +5.0         n/a       n/a        n/a           ``p9_scan_tree.rst``
p10  5233ff9      64      routed (7)        -176.3    -2.74      -3.7 (FF)    0         0 (7)      35,462        ``p10_hold_margins.rst``
p11  af834d5      64      routed (8)        -159.3    -4.74      -18.1 (FF)   0         n/a (8)    34,278        ``p11_rebuild.rst``
p12  4cbccc1      64      routed (9)        -60.7     -0.64      -17.0 (FF)   0         n/a (9)    34,278        ``p11_rebuild.rst``
p13  ae80685      64      ECO, routed (10)  -757.1    -49.73     +1.2 (FF)    0         0 (10)     34,318        ``p13_eco_trials.rst``
p14  f5779ad      64      ECO, routed (10)  -27.4     -0.08      -5.5 (FF)    0         n/a (10)   34,324        ``p13_eco_trials.rst``
s5   9816325      64      synthesis         +169.4    0.0        n/a          n/a       n/a        27,218        ``stage_rebalance_synthesis.rst``
s6   1915937      64      synthesis         +202.6    0.0        n/a          n/a       n/a        27,247        ``stage_rebalance_synthesis.rst``
p15  cdfb466      64      touch-up, routed  +8.1      0.0        +4.7 (FF)    0         0 (11)     34,088        ``p15_eco_touchup.rst``
p16  84f9739      64      ECO, routed (12)  -57.0     -0.35      -9.3 (FF)    0         0 (12)     34,145        ``p16_reset_tree.rst``
p16  a147752      64      repair route      +13.1     0.0        +2.3 (FF)    0         0 (13)     34,146        ``p16_reset_tree.rst``
p17  f1ae382      64      routed (14)       -76.4     -0.33      -24.5        0         0 (14)     34,104        ``p17_rebuild.rst``
==== ============ ======= ================= ========= ========== ============ ========= ========== ============= =========================

Run p5 is run p4 with the SRAM clock copies driven one level higher in the tree (commit 646216e) and 40% and 30% reserves on M2 and M3 in global routing (d8bd7e1), finished as routed and taken through the first whole sign-off run (``p5_signoff.rst``; the ECO stage did not finish). Its WNS, TNS and hold are sign-off's (setup at SS, hold at FF; hold at SS is -12.0 ps on a scan input), and equal the own timing of the routed database in ``p5_sram_levels.rst`` for setup (on the global-route database: -212.5 ps, -3.7 ns, +0.6 ps). Its detailed route ended with no router violations in its eighth iteration; its DRC count (1) is sign-off's, 259 V1.S.3 markers in the 216 of 1,080 windows that sign-off checks. Its first whole sign-off run (2) was stopped in the routing check; the second, on the same layout from a checkout of commit 61d1a95, completed in 4 hours 26 minutes with SIGNOFF FAIL on three pending rows that had nothing left under them (routing, goals, record, all passing), so its verdict with today's pending list is OPEN (size, rtl, drc, slack, clocks, electrical). Run p6 (3) is the first build of the rebalanced RTL (merge 37f33b4, synthesized on its branch with the same RTL), built through global route in ``/var/cache/etretat-ldpc/build-balance`` (``p6_rebalanced.rst``); its first global route ended with an overflow of 4 and was run again with smaller reserves on M5 to M7 (commit 31ea752). Its WNS is the last line of setup repair at global route with ``scan_en`` at 0 (the repair does not print a TNS that matches the other rows), its hold is the stage report's, and its area is that report's design area (57,449 um2) less the macros. At the cloning stage it read -0.7 ps on placement estimates with ideal clocks and 31,002 um2. Its detailed route began at 14:32 UTC. Run p7 (4) is run p6's RTL rebuilt from synthesis on a new machine, whose cache no longer held run p6's databases, with hold repaired by the hold patch in the repair and global-route stages (commits 4ef4375 and a28e0e6) and a resistance-aware global route (commit bf0c29d); through cloning it repeats run p6's figures. Its WNS and TNS are the setup repair's last line at global route with ``scan_en`` at 0 (no endpoint failing), its hold is the stage report's after the hold patch, and its area is that report's design area (57,397 um2) less the macros. A global route of the same repair database without resistance awareness (commit a28e0e6) had ended setup repair at -167.2 ps on 389 ends; it was not routed further. Detailed routing began at 19:35 UTC and was stopped in its fourth iteration at 21:03 UTC. Run p8 (5) is run p7's netlist (RTL 37f33b4) on the fixed outline and the grid with M2 rails of commit a3bc04a, built from the floorplan, with setup repaired to a 40 ps margin at global route (+32.3 ps there, hold +2.9 ps, no overflow). Its detailed routing ended with 266 violations at one SRAM pin edge, and its ECO stage stopped in detailed routing (DRT-0206), so it was finished as routed in a folder of its own. Its WNS, TNS and hold are sign-off's slack check on that layout (setup at SS, hold at FF), its DRC count is sign-off's drc check on it (17 markers in four rules at that pin edge, no V1.S.3), and its area is the global-route report's design area (57,477 um2) less the macros. Run p9 (6) is run p8's cloning database taken through the tree stage with latency balancing and a ``scan_en`` tree built by location (commits 7c8a4a0 and 51b5884) and the repair stage; its global-route stage (commits b5fc783 and after) was stopped in its hold patch, so its WNS is the setup repair's last line after the tree with ``scan_en`` at 0 (99 ends left) and its hold is the hold patch's 5 ps floor at that stage. Run p10 (7) is run p9's tree database taken through the repair stage with a 15 ps hold margin, global route with a 10 ps one (commit 5233ff9), detailed routing and finishing without the ECO stage. Its WNS, TNS and hold are sign-off's slack check on that layout (setup at SS, hold at FF; hold at SS is -12.1 ps on a scan input), its DRC count is sign-off's drc check on it (passes; its detailed route also ended with no violation of its own), and its area is the global-route report's design area (59,210 um2) less the macros. Run p11 (8) is the RTL of 37f33b4 rebuilt from synthesis on a new machine with commit af834d5 (hold patch to 10 ps after the tree), routed and finished without the ECO stage. Its WNS, TNS and hold are sign-off's slack check on that layout (setup at SS, hold at FF; hold at SS is -20.0 ps on a scan input), its detailed route ended with no violation of its own and sign-off's drc check was not run on it, and its area is the global-route report's design area (58,026 um2) less the macros. Its final global route read -77.4 ps where the repair before it had ended at +6.5 ps, which led to commit 4cbccc1. Run p12 (9) is run p11's global-route database routed again from scratch by the final step of that stage as of commit 4cbccc1, run alone, then detail-routed (no violation) and finished as routed; its WNS, TNS and hold are sign-off's slack check (hold at SS is -17.2 ps on a scan input), drc was not run, and its cells are run p11's. Run p13 (10) is run p12's routed database taken through the ECO stage of commit ae80685 by hand in a folder of its own, then finished; its WNS, TNS and hold are sign-off's slack check (hold is met at every corner in both modes), its DRC count is sign-off's drc check (passes), and its area is the ECO stage's report (58,066 um2) less the macros. Run p14 is the same with the ECO stage of commit f5779ad; its WNS, TNS and hold are sign-off's slack check (hold at TT is -3.6 ps, at SS met), drc was not run on it, and its area is the ECO stage's report (58,072 um2) less the macros. Run p15 (11) is the RTL of commit 1915937 (the rebalanced lanes) built from synthesis through global route with the flow of the main line, in a worktree of its own; at global route its worst path read -86.0 ps with ``scan_en`` at 0 on global-route parasitics (six ends, all from one register), hold +6.1 ps and 34,051 um2 (``stage_rebalance_synthesis.rst``). It was then detail-routed with ``make route`` (no violation) and taken through the ECO stage of commit 280d8ba with ``make eco`` on the main line and finished (``p15_eco_touchup.rst``); its WNS, TNS and hold are sign-off's slack check on that layout (setup at SS, hold at FF; hold at SS +7.8 ps), its DRC count is sign-off's drc check (passes), and its area is the ECO stage's report (57,831 um2) less the macros. After the ECO stage sign-off read hold -0.4 ps at FF on one end; the touch-up stage of commit cdfb466 (``make touchup``, then ``make finish``) put 82 delay cells on the ends under 5 ps and routed only their 108 nets again, and the row gives sign-off's slack check on that result (hold at SS +10.0 ps, at TT +11.3 ps; setup unchanged) and the touch-up report's area (57,836 um2) less the macros. Its DRC count is sign-off's drc check on that result (passes). Run p16 (12) is the RTL of commit bea4291 (every unit's reset leaves at ``RESET_DEPTH``) built from synthesis with ``make`` on a machine whose cache held no earlier run, through detailed routing (no violation) and the ECO stage of commit 84f9739, whose detailed route from the guides also ended with no violation. Its touch-up stage was started three times (commits 4c8d0d7, 8c1a3ff and 173fe26) and each start stopped on DRT-1231 at untouched register pins, so it was finished from the ECO stage (``make handoff FINISH_FROM=eco``). Its WNS, TNS and hold are sign-off's slack check on that layout (setup at SS, hold at FF; hold at TT -9.5 ps and at SS -8.6 ps, on one scan-input end), its DRC count is sign-off's drc check (passes), and its area is the ECO stage's report (57,893 um2) less the macros. (13) is the same layout taken through the touch-up stage of commit a147752 (SLVT swaps on the failing paths, a clock buffer for two early port registers, slew buffers, output buffers on their pins and the hold patch, with only the changed nets routed) and the new repair-route stage, then finished with ``make handoff``. Its WNS, TNS and hold are the whole sign-off run's slack check (setup at SS, hold at FF), its DRC count is that run's drc check (passes), and its area is the touch-up stage's report (57,894 um2) less the macros. Runs s5 and s6 are synthesis alone, of the RTL of 37f33b4 and of the lanes rebalanced on commit 1915937, with the setup estimate of ``flow/synth_timing.tcl`` (no wires) as WNS. Run p5's cell area is the stage report's design area (58,463 um2) less the ten macros (23,748.5 um2). Run p3 took run p2's placed database through a new tree (split clock gates), repair with the scan chains in tree order and hold repair, and a global route with no overflow. Its WNS and TNS are on global-route parasitics with ``scan_en`` at 0 after the repair there (-19.4 ps on placement estimates), its hold is the stage report's, and its area is the standard-cell area after that repair. Its detailed route was stopped in the second of ten iterations, and its DRC count (1) is the router's after the first iteration, not a final figure. Run p4 is run p3 with the SRAM clock fix of commit a2068ae in the tree stage. Its WNS and TNS are the setup repair's last line after the tree, with ``scan_en`` at 0, and its hold is the repair stage's report after hold repair. Run p2 reached global route (its stage-reached column) and was not detail-routed. Its WNS and TNS are after the tree and the repair on it, with ``scan_en`` at 0 as in the functional mode, its hold column is after the tree with no hold repair, its overflow is from a global route of five extra iterations beside the main run, and its area is the standard-cell area after the tree's repair. Run p1 met setup on ideal clocks after placement (the WNS, TNS and hold columns are from that point, and its area is the placed cell area with taps and repair buffers). Its clock tree did not converge and the run was stopped there.

Run p17 (14) is the RTL of commit bea4291 rebuilt from synthesis with ``make handoff`` at commit f1ae382 on a machine whose cache held none of run p16's databases. It repeats run p16 exactly through the repair stage (synthesis, clone list, tree and hold patch) and differs from global route on. Its row is the detailed-route database as the ECO stage reads it: WNS and TNS are the start of that stage's setup repair with ``scan_en`` at 0 on the routed SPEF at SS, hold is its opening report over the three corners with ``scan_en`` free, the DRC count is the router's own (no violation after the ninth iteration), and the area is that report's design area (57,852 um2) less the macros. Its ECO stage, the first to run the shared restart loop and slew patch of commit f1ae382, ended with no router violation at its first start (``p17_rebuild.rst``), and its touch-up stage was stopped by hand before its detailed route.

The CI flow (synthesis, floorplan, power grid, scan stage with global placement and legalization) was run on commit ab6d16f in a clean clone. It first failed on lane fences sized for 16 groups (8 exist at 64 lanes), then on cells over the keep-out, an SDC path lost inside ``tee``, macros snapped past the core top and unconnected supplies of repair buffers, each fixed in turn (commits f79ecb7 to ab6d16f). Its early sign-off passed (lock, taps, sdc 20 of 20, constrained 19 of 19, exceptions 3 of 3) on the run before the last two fixes.

The whole ``.ci/run`` was run in a clean clone of commit dcc403c, with an empty home folder, while run p2's stages used the rest of the machine. Every step passed (tests 114 s, sign-off of the sources 918 s beside synthesis 1,032 s, the flow through global placement with its placement check and early sign-off 2,729 s, floorplan check 13 s, placed own-check test 11 s), in about 69 minutes in all. Commits after dcc403c change only records, documents and the global and detailed route stages, which CI does not run.

RTL freeze is declared at commit 07f068c, the netlist of runs p2 and p3. The candidate change that run p2 raised (the write buffer's clock gates) was met in the tree stage instead, by splitting gates by location (``p3_split_gates.rst``). The outline at 50% starting utilization is 399.33 x 266.22 um, a die area of 106,310 um2.
