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

The touch-up stage of commit 4c8d0d7 first moves every output buffer onto its pin. On this database it moved 29 buffers, from 2.8 um (``scan_out[0]``) to 46.4 um (``tgt_mean[15]``), the ``tgt_mean`` buffers among them. The hold patch then put 18 delay cells on the 19 ends under 5 ps, with none left, and the stage legalized 47 new or moved cells and routed their 94 nets again beside the wires that stay. Its first detailed route stopped on DRT-1231 at the scan-enable pin of ``u_decoder.g_group[1].u_pass2.g_lane[1].u_lane.old_state[0][6]``, a register that the stage had not touched, and the stage took that net's wires off and started the router again, as it does for this error. The second attempt stopped the same way at the scan-enable pin of ``u_decoder.check_read_data[352]``, also untouched, and the third attempt was in its pin access at 05:53 UTC, when this record was written, so the touch-up stage, finishing and the views are still to complete. Each attempt costs about 13 minutes of pin access before routing starts; the stage allows five restarts.

Not run
-------

No sign-off check has judged run p16's layout: slack, electrical, clocks, drc, the gate-level checks, power and ir, and the whole run all wait for the finished layout. Nor have the own checks of the routed block (stage balance, Vt mix, scan shift, clock tree, the views). The figures of run p15 in the README are therefore not this layout's. Whether moving the output buffers onto their pins closes the port-view check (``check_port_views`` in ``signoff/pending``) is known only once the views of the finished layout are checked.
