Run p15: the rebalanced lanes routed, the ECO stage and the touch-up stage
==========================================================================

Run p15 is the RTL of commit 1915937 (lane stage 3 only subtracts ``R_old``, ``stage_rebalance_synthesis.rst``) built from synthesis with ``make`` in a build folder of its own. Synthesis to global route is described in that record. Detailed routing (``make route``, flow scripts of merge 6047164) ended with no violation of its own after 1 h 16 min. The checkout was then moved to the main line, whose flow scripts differ from 6047164's only in ``flow/eco.tcl``, and every stage stamp up to ``route.sha`` was checked against the files of the checkout (``sha256sum -c``) before ``make eco`` ran, so the stages before the ECO stage were not run again.

ECO stage (commit 280d8ba)
--------------------------

Commit 280d8ba makes the stage measure the difference between its port reference register (chosen over the three corners together) and the one sign-off takes at each corner alone, and move the port delays by it. On this database the difference was 0.0 ps at every corner, so the move was nil here. Run p14's hold miss at ``scan_in[13]`` is therefore not explained by the reference register alone; the touch-up stage below takes what is left after the stage instead.

Before its repairs the stage read 14 setup ends failing at SS with ``scan_en`` at 0 (WNS -82.7 ps, all of them at group 0's pass-2 posterior registers) and a worst hold of -0.8 ps. It then:

- buffered 94 nets (58 buffers) in ``repair_design`` and 151 nets over 280 ps of extracted slew in the slew patch (151 buffers);
- resized 33 cells (29 Vt swaps) in setup repair, which ended at +10.7 ps;
- put 52 delay cells on 108 ends under the 5 ps hold margin, with none left;
- legalized 289 new, resized or moved cells, routed 586 nets again globally (no overflow), and routed every signal net in detail from the guides, with no violation at the end and no restart on DRT-1231.

The stage took 71 minutes (10:40 to 11:51 UTC) after a 2 minute extraction, finishing 12 minutes.

Sign-off on the ECO stage's result
----------------------------------

``signoff run signoff/ldpc_slice.toml --only slack,electrical,clocks -j 3`` (49 min) and ``--only drc -j 2`` (44 min) in folders of their own, side by side:

============================== =============================================================
Check                          Result
============================== =============================================================
Setup, func, SS / TT / FF      +8.1 / +183.3 / +264.2 ps, met; shift mode +3,590.7 ps at SS
Hold, SS / TT / FF             +7.8 / +9.9 / -0.4 ps, both modes; one end at FF
Output setup and hold          met at every corner
Pulse width, minimum period    met
Electrical                     passes: slew worst 306.2 ps at SS (``place33710/A``), no pin
                               over 320 ps or the capacitance limit, a buffer at every port
Clocks                         passes, 10 of 10: clock-pin slew 44.8 ps at TT, port-register
                               skew 32.7 / 26.0 / 24.0 ps against 44.4 ps
DRC                            passes (216 of 1,080 windows; 101,583 markers in the 14 rules
                               that sign-off does not judge)
============================== =============================================================

The worst setup path runs from rotator 3's pass-2 ``g_low[14].copy[3]`` to group 0's pass-2 ``posterior[216]``, the register pair that the final global route had at -86.0 ps. The one hold miss is at FF, from rotator 2's pass-1 ``g_high[9].copy[0]`` to its ``coarse_s1[105]``, by 0.444 ps, in both modes. The slack check is therefore open on one end, and the electrical pending row has nothing left under it.

Own checks on the ECO stage's result
------------------------------------

- ``scripts/check_stage_balance`` with the final SPEF: **passes**, nine stages between 732.8 ps (pass 1 s2) and 813.0 ps (pass 2 s2), within 177.6 ps (20% of the period). Pass 2 s3, the slowest stage before the rebalance (915.8 ps on run p12), is at 772.3 ps.

  ======= ===== =========== ===============
  Unit    Stage Registers   Period used (ps)
  ======= ===== =========== ===============
  mapper  s1    333         775.5
  mapper  s2    916         793.2
  mapper  s3    65          775.7
  pass 1  s2    328         732.8
  pass 1  s3    576         733.5
  pass 1  s4    3,584       770.4
  pass 2  s2    640         813.0
  pass 2  s3    800         772.3
  pass 2  s4    1,792       786.8
  ======= ===== =========== ===============

- ``scripts/check_vt_mix``: passes, SLVT 0.28% of 233,197 cells.
- ``scripts/report_clock_tree`` with the final SPEF: registers 469.5 to 544.5 ps at SS (skew 75.0 ps, mean 503.0), 352.9 to 409.6 ps at TT (56.7), 284.0 to 334.9 ps at FF (50.9); the SRAM clock pins 0.5 to 44.8 ps before the register mean at SS.
- ``scripts/scan_shift_sim`` on the final netlist: 16 chains, 41,174 scan flops shifted intact.
- ``scripts/check_fanout`` on the cloning database: 41,174 registers drive at most 24 loads, 494 clones, each joined with the cloning stage's list (the original's loads before cloning, the clone's loads after, the placed slack that called for it), in ``p15_clones.txt``. The copies come from 121 registers, the most from the estimator's ``bin_slot`` (83) and ``bin_index[0]`` (46); the originals had up to 1,930 loads, and the slack that called for a copy was 50.7 to 568.8 ps, so every copy was made for the fanout limit, none for slack.
- ``make check-views`` on the hand-off of this layout: ``scripts/check_pins`` passes (136 pins, 356 shapes). ``scripts/check_port_views`` **fails** on five output setup arcs, where the views give 5.2 to 6.8 ps more slack than the database (the tolerance is 5 ps): ``tgt_mean[9]``, ``[10]`` and ``[11]`` at SS, ``tgt_mean[10]`` at TT and FF. Every input arc agrees within 0.1 ps. A session at SS on the final database and SPEF, with the views' constraints, shows the cause on ``tgt_mean[10]``: its output buffer (``output102``, a BUFx2) drives 3.8 fF of wire to the pin besides the 20 fF load, and that wire adds 24.5 ps from the buffer's output to the pin (slew 159 to 173 ps), where ``tgt_mean[5]``'s buffer has 0.3 fF of wire and 2.4 ps. The view carries that wire only as the pin's capacitance (3.8056 fF), and its clock-to-output at 23.8 fF is about 6.5 ps below the database's arrival of 634.3 ps, so the view leaves out most of the wire's resistive delay. The remedy is in the layout: the buffers of these ports are placed far from their pins. It is not applied on run p15.

Touch-up stage (commit cdfb466)
-------------------------------

The ECO stage routes every signal net again, so a second pass of it would draw a new detailed route and move timing by a few ps everywhere. The touch-up stage instead runs the hold patch on the ECO stage's routed database (with its own extraction) and routes only the nets that it changes beside the wires that stay.

On run p15 (``make touchup``, then ``make finish``):

- The extraction of the ECO stage's database (``flow/extract_stage.tcl``) took 2 minutes, the stage 39 (13:07 to 13:46 UTC), finishing with its three views 13.
- The hold patch found 50 ends under its 5 ps margin at some corner and put a delay cell on each, leaving ``u_mapper.g_slice[7].square_s1[2]`` at 3.2 ps; its second round found 35 ends under the margin (ends whose slack the first round's cells moved) and put 32 more, with none left. The 82 new cells were legalized with every other cell locked, 108 nets lost their wires, and the incremental global route used 503 of 9.4 million track units, with no overflow.
- The detailed route read the other nets' wires as they were and ended with no violation (105 after its first iteration, 18 min of routing, peak 30.1 GB), and no antenna violation.

Sign-off on the touch-up stage's result
---------------------------------------

``signoff run signoff/ldpc_slice.toml --only slack,electrical,clocks -j 3`` and ``--only drc -j 2``, in folders of their own, side by side, on the finished database of ``make finish`` (which now starts from the touch-up stage):

============================== =============================================================
Check                          Result
============================== =============================================================
Setup, func, SS / TT / FF      +8.1 / +183.3 / +264.2 ps, met; shift mode +3,588.6 ps at SS
Hold, SS / TT / FF             +10.0 / +11.3 / +4.7 ps, met in both modes
Slack check                    every item passes; the check fails only its pending row,
                               which had nothing left under it and is removed
Electrical                     passes (13 of 13 items): slew worst 306.2 ps at SS
                               (``place33710/A``)
Clocks                         passes (10 of 10 items)
DRC                            passes (3 of 3 items)
============================== =============================================================

The worst setup path is the ECO stage's (rotator 3's pass-2 ``g_low[14].copy[3]`` to group 0's pass-2 ``posterior[216]``), so the touch-up stage cost no setup. The worst hold path is now rotator 1's pass-2 ``g_high[1].copy[0]`` to its ``coarse_s1[11]`` at FF, +4.7 ps. On the same database the clocks check passes (10 of 10 items) and the drc check passes (3 of 3 items, 216 of 1,080 windows, 45 min at ``-j 2``).

Own checks on the touch-up stage's result:

- ``scripts/check_stage_balance`` with the final SPEF: passes, the same nine figures as after the ECO stage (732.8 to 813.0 ps).
- ``scripts/check_vt_mix``: passes, SLVT 0.28% of 233,279 cells.
- ``scripts/report_clock_tree``: registers 469.5 to 544.5 ps at SS (skew 75.0 ps), 352.9 to 409.8 ps at TT (56.8), 284.0 to 335.0 ps at FF (51.1).
- ``scripts/scan_shift_sim`` (``make check-scan``): 16 chains, 41,174 scan flops shifted intact.
- ``make check-views``: ``scripts/check_pins`` passes; ``scripts/check_port_views`` fails on the same five ``tgt_mean`` output setup arcs as after the ECO stage (+5.2 to +6.8 ps against the 5 ps tolerance). This is a listed miss.

Other sign-off classes on the touch-up stage's result
-----------------------------------------------------

Run with ``--only`` in two folders of their own, at ``-j 4`` each, after the checks above:

- lock, design (14 of 14), size (204,230 of the 428,000 cells planned), structure (6 of 6) and grid (7 of 7) pass; antenna, rebuilt and frozen do not apply (the kit has no antenna rules, no rebuilt view is listed and nothing is frozen).
- equiv (6 of 6, with ``scan_en`` at 0), gatesim (18 of 18) and lvs (7 of 7; the kit has no device deck, so the GDS's metal and vias were traced to the cells' pins) pass.
- power passes: 141.6 mW at TT on the bench's run ``workload`` (24.7 us at 888 ps, 3,503.7 nJ), of which internal 84.7, switching 33.6, leakage 1.6, clock 31.0 and the SRAMs 53.8 mW.
- ir passes: 1.81% (12.6 mV) on VDD and 1.68% (11.8 mV) on VSS.
- faults does not apply (no fault is listed for this run).
- parasitics (3 of 3), macros (11 of 11), corners (11 of 11) and crossings (2 of 2) pass.
- placement (4 of 4), sdc (20 of 20), constrained (19 of 19) and exceptions (3 of 3) pass; levels does not apply (no hardened block).
- goals ended in an error on four of its five items, because the bench, whose figures those goals judge, was not in the same ``--only`` run; the fifth, the die area (105,020 um2), passes. The goals are judged in the whole run.
- Not run on run p15: routing (4 h 21 min on run p5), bench, coverage and mutants (run on the RTL of 1915937, ``stage_rebalance_synthesis.rst``), and record.
