# Etretat-LDPC slice

`ldpc_slice` is one downstream LDPC decoder slice of a 50G-PON ONU receiver, implemented as a flat ASAP7 block at 1.125 GHz (888 ps) with ten SRAM macros. It maps FFE samples to 4-bit channel LLRs with a context-dependent quadratic, decodes each 17,280-bit codeword of the LDPC(17280, 14592) code with four iterations of layered offset min-sum on 64 check-node lanes, and sends the information bits out at a fixed latency. An estimator refits the mapper coefficients from the decoded traffic and sends level targets back to the FFE.

The design is **not signed off**. The table below gives each target with its measured value and the run that gave it, and `signoff/pending` lists every open item. The current RTL is that of commit bea4291 and after, the reset change described under "Outline and RTL freeze"; the bench, coverage, mutants, the 128-lane runs and the four-state reset simulation pass on it. Its layout is run p16 (`runs/p16_reset_tree.rst`), built with `make` from synthesis through detailed routing and the ECO stage, both ending with no router violation; its touch-up and finishing stages and every sign-off check of its layout are still to run. The layout figures of the table that name run p15 are from the RTL of commit 1915937, before the reset change: on that layout sign-off's slack, electrical and clocks checks passed at every corner in both modes (setup +8.1 ps at SS, hold +4.7 ps at FF), drc passed, and so did every other sign-off class that was run on it with `--only`, and the own checks of stage balance, Vt mix, fanout and scan shift. No whole sign-off run has judged run p15 or run p16. The last whole run (run p5's layout, `runs/p5_signoff.rst`) ended with SIGNOFF FAIL on three pending rows that had nothing left under them. The open items are the rtl check (the design's own re-encoded write-buffer registers, and a fault of the check on cloned registers) and the port-view check, which missed on five `tgt_mean` output arcs on run p15.

![Layout of run p15, finished after the touch-up stage](runs/layout_p15_final.png)

Run p15, finished after the touch-up stage: the posterior SRAMs in mirrored pairs along the north edge with the rotators in their channels, the check-state SRAMs on the east edge, the decoded-bit and histogram SRAMs in the south corners, the eight lane groups in columns under the posterior row, registers in red, and the monitor keep-out at 40% of the width and a third of the height. Wires and fill are not drawn.

## Targets and measured results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Codeword interval (last beat to last beat) | at most 6,000 cycles | 6,000 | signoff bench, run `workload`, `signoff run --only lock,design,bench,coverage,mutants` on commit af84bc7 |
| Codeword latency (last beat to first byte) | at most 6,200 cycles, identical | 5,610, spread 0 | signoff bench, run `workload`, commit af84bc7 |
| Mapper latency (port to write buffer) | at most 9 cycles | 4 | latency monitor in the RTL, signoff bench, commit af84bc7 |
| Sustained run at 128 lanes | 6,000 interval, fixed latency | 6,000, latency 4,536, spread 0; the run `short_reset` passes too | `make check-bench-128` (`tests/run_bench_128.sh`), commit af84bc7 |
| Clock, setup at SS with OCV | 888 ps, slack 0 or more | run p15 (touch-up stage): +8.1 ps at SS, +183.3 at TT, +264.2 at FF, both modes met; the worst path from rotator 3's pass-2 `g_low[14].copy[3]` to group 0's pass-2 `posterior[216]` (the same after the ECO stage alone). Run p14: -27.4 ps, 4 ends. Run p12 as routed: -60.7 ps, 36 ends. Run p13: -757.1 ps on nets that the ECO stage changed and timed with no wire. Run p5 (last whole run): -290.9 ps | `signoff run --only slack` on run p15 after the touch-up stage of commit cdfb466 and after the ECO stage of commit 280d8ba (`runs/p15_eco_touchup.rst`), on runs p14 and p13 (`runs/p13_eco_trials.rst`) and on run p12 as routed; run p5 |
| Hold at FF | slack 0 or more | run p15 (touch-up stage): +4.7 ps at FF, +10.0 ps at SS, +11.3 ps at TT, both modes met. After the ECO stage alone: -0.4 ps at FF on one end. Run p14: -5.5 ps at FF on `scan_in[13]`; run p13: met at every corner; run p12 as routed: -17.0 ps at FF | `signoff run --only slack` on run p15 after the touch-up stage and after the ECO stage, on runs p14 and p13 and on run p12 as routed |
| Slew (sign-off electrical) | 320 ps at every pin | run p15 (touch-up stage): passes at every corner in both modes, worst 306.2 ps at SS (`place33710/A`), no pin over the capacitance limit, a buffer at every port. Run p14: one pin over (386.5 ps); run p12 as routed: 225 pins over at SS | `signoff run --only electrical` on run p15 after the touch-up stage and after the ECO stage, on run p14 and on run p12 as routed |
| Scan shift through every chain | every chain shifts | 16 chains, 41,174 scan flops shifted intact | `scripts/scan_shift_sim` (Verilator) on the final netlist of run p15 after the touch-up stage and after the ECO stage (`make check-scan`) |
| Clock tree (own report) | no limit of its own; sign-off's clocks check: clock-pin slew 60 ps at TT, port registers within 5% of the mean | run p15 (touch-up stage), with the final SPEF: registers 469.5 to 544.5 ps at SS (skew 75.0 ps), 352.9 to 409.8 ps at TT (56.8), 284.0 to 335.0 ps at FF (51.1); SRAMs 0.5 to 44.8 ps before the register mean at SS. Sign-off's clocks check passes (10 of 10: clock-pin slew 44.8 ps at TT, port-register skew at most 32.7 ps against 44.4 ps) | `scripts/report_clock_tree` on run p15 after the touch-up stage, `signoff run --only clocks` on run p15 after the touch-up stage and after the ECO stage |
| Stage balance after routing | within 20% | passes on run p15 (the lanes of commit 1915937): nine mapper and lane stages between 732.8 ps (pass 1 s2) and 813.0 ps (pass 2 s2), within 177.6 ps. Missed on the RTL of 37f33b4: run p14 with pass 2 s3 at 866.0 ps and two stages below the floor | `scripts/check_stage_balance` with the final SPEF on run p15 after the touch-up stage and after the ECO stage, the same figures (`runs/p15_eco_touchup.rst`); runs p14 and p12 |
| Fanout after placement | at most 24 loads | run p16: 41,175 registers within 24, 496 clones, each with its original, the original's loads before cloning, its own loads after and the placed slack that called for it (run p15: 41,174 and 494) | `scripts/check_fanout` on run p16's cloning database (`runs/p16_clones.txt`) and on run p15's (`runs/p15_clones.txt`) |
| SLVT share | at most 25% of cells | 0.28% of 233,279 cells on run p15 after the touch-up stage (0.28% of 233,197 after the ECO stage; run p14: 0.77% of 234,825) | `scripts/check_vt_mix` on run p15 and on run p14 |
| Static IR drop | at most 3% per rail | run p15 (touch-up stage): VDD 1.81% (12.6 mV), VSS 1.68% (11.8 mV), the ir check passes. Run p8: VDD 2.23%, VSS 1.85%; run p5 (old grid): 1.91% and 1.88%. Fed at the 481 points where the chip's M8 straps cross the M7 pins, SRAMs at the specification's power, so an estimate | `signoff run --only ir` on run p15 (`runs/p15_eco_touchup.rst`) and on run p8 as routed (`runs/p8_grid.rst`); run p5 |
| Floorplan | 3:2 at 50%, keep-out, pin sides, orientations, chains, layers | 396.90 x 264.60 um (fixed) at 49.9%, all met; 16 chains of 2,542 or 2,543 flops hold all 40,679 scan flops | `scripts/check_floorplan` on run p16 |
| Routing (sign-off routing check) | no open, short or rule violation, nothing above M7 | run p5: 0 of 241,077 nets open, 0 shorts, 0 violations. The detailed routes of runs p10, p11 and p12 ended with no violation of their own; the check was not run on them | second whole sign-off run, run p5; the route stages of runs p10, p11 and p12 |
| DRC (sign-off deck) | no marker in a judged rule | run p15 after the touch-up stage: passes (216 of 1,080 windows, 45 min at `-j 2`), as after the ECO stage. Run p13: passes; run p8 as routed: 17 markers at the pin edge of `u_p3`; run p5: 259 V1.S.3 markers | `signoff run --only drc` on run p15 and on run p13; run p8; run p5 |
| Final netlist against the RTL (sign-off rtl check) | every register and macro input matches | run p16: on the placed database 532 of 41,036 registers fail and no macro input, and on the cloning stage's database 9,028 of 41,359 registers and 1,596 of 2,286 macro inputs. The 532 are the design's (write-buffer slot bits behind registers that synthesis re-encodes, the re-encoded bits themselves, rotator 0's pass-1 `block_shift` bits and four `hold_llr` bits) and stand as the open row `ldpc_slice:rtl:registers`; the part that cloning adds is a fault of the check, which loses cloned registers' partners (the tool row `ldpc_slice:rtl:macros`, with equiv on the final netlist and the rtl check on the placed database standing in). Run p15 after the ECO stage: 9,024 of 41,354 registers and the same 1,596 macro inputs | `signoff run --only rtl` on run p16's placed and cloning databases (19 min each), on run p15 after the ECO stage (22 min), on run p7's stage databases (`runs/p7_rebuild.rst`) |
| Planned size (`cells` in the limits) | 428,000 cells planned; sign-off's size check allows 1.5 times that in the synthesized netlist, buffers and ties aside | 204,230 counted by the check on the netlist of 1915937 (run p5's RTL of 37f33b4: 204,357); run p16's synthesis (commit bea4291) has 203,913 logic cells by its own report, not yet counted by the check | `signoff run --only size` on run p15; `build/synth/report.txt` of run p16 |
| Function checks of sign-off | lock, design, bench, coverage, mutants | all pass on commit af84bc7 (bench 13 of 13 items with the ten runs, `short_reset` among them); mutants with the same three survivors as before (`runs/mutants_07f068c.rst`), coverage passes | `signoff run --only lock,design,bench,coverage,mutants` on commit af84bc7 (13 min at `-j 4`); whole sign-off run on commit 07f068c (run p5), and the same `--only` checks on the RTL of 37f33b4 and of 1915937 |
| Reset, four-state | no control output unknown after reset | known from cycle 32 of reset on | `scripts/reset_xsim`, commit bea4291 |
| Power on the bench's workload | no limit of its own | run p15 (touch-up stage): 141.6 mW at TT on the run `workload` at 888 ps (internal 84.7, switching 33.6, leakage 1.6; clock 31.0, SRAMs 53.8 at the specification's figures), without glitches, so an estimate. Run p5: 143.2 mW | `signoff run --only power` on run p15; second whole run, run p5 |
| Gate-level checks of sign-off | equiv, gatesim, lvs pass | equiv (final netlist against synthesis, `scan_en` at 0) 6 of 6, gatesim 18 of 18, lvs 7 of 7 (metal and vias traced to the cells' pins; the kit has no device deck); the grid check 7 of 7, structure 6 of 6 | `signoff run --only equiv,gatesim,lvs,grid,structure` on run p15 after the touch-up stage |

## Outline and RTL freeze

The outline is fixed at 396.90 x 264.60 um (105,020 um2, the specification's goal on die area), the block's hand-off outline, frozen with the RTL of 37f33b4: the floorplan stage takes it as numbers, with a core margin of 2.16 um on every side. It is the 3:2 die whose core held that RTL's synthesized cells and the ten SRAMs (23,748 um2) at 50%; earlier runs derived the outline from each synthesis (table below).

| Figure | Commit 07f068c (run p5) | Commit 37f33b4 (floorplan stage only) |
|---|---|---|
| Synthesized cells | 27,975 um2 | 27,218 um2 |
| Die width | 399.33 um | 396.90 um |
| Die height | 266.22 um | 264.60 um |
| Die area | 106,310 um2 | 105,020 um2 |
| Core area | 103,453 um2 at 50.0% | 102,181 um2 at 49.9% |

RTL freeze was declared at commit 07f068c. Run p5's stage-balance check then failed (mapper s3, pass 1 s2 and pass 2 s2 more than 20% of the period below pass 1 s3, `runs/p5_signoff.rst`), and that report is the reason for the one change since: pass 1 and pass 2 select their check state in stage 2, and the mapper registers its rounded LLR in stage 3 (merge 37f33b4). The stage count, the schedule and the latency figures are unchanged, and bench, coverage and mutants pass on it. RTL freeze is declared again at 37f33b4, whose outline above is the one to add to the limits as the goal on die area. The earlier candidate, regrouping the write buffer's clock gates, was met in the tree stage instead (`runs/p3_split_gates.rst`). From here on an RTL change needs a reason from a report, a review or a failing test. Run p12's stage-balance miss is the reason for the next one: stage 3 of each lane now only subtracts `R_old` from the posterior, and the clamp of `Q`, the signing of `R_new` and pass 1's offset move to the neighbouring stages (commit 1915937, `runs/stage_rebalance_synthesis.rst`). The stage count, the schedule, the latency figures and the outputs are unchanged. The bench run `short_reset` is the reason for the change after it: the reset tree gives the decoder one unit register for each branch of its leaves, so that every unit's leaves assert at `RESET_DEPTH`, and `smp_ready` no longer reads throttle state that the leaves are about to clear (commit bea4291). Before it, a one-cycle reset across the held-sample hand-over corrupted the next window's level targets, and one during the throttle released `smp_ready` an edge late. Its layout is run p16.

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off; where it cannot serve the design, `signoff/pending` has a row whose reason starts with `tool:`, which names what stands in), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and Python 3 with NumPy and pytest.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests and the project's own check tests (CI runs it through `.ci/run`) |
| `bash tests/run_bench.sh` | the top-level bench, all runs, in Verilator, with the SRAM enable checker bound into the slice |
| `make synth`, `make floorplan`, `make place`, `make tree`, `make cts`, `make groute`, `make route`, `make eco`, `make touchup`, `make finish` | the flow, one checkpoint database a stage under `build/flow/`, eight threads; the ECO stage routes every signal net again from its guides, and the touch-up stage after it runs the hold patch and routes only the nets that it changes |
| `make report-clock-tree`, `make check-fanout`, `make check-floorplan` | the project's own reports and checks on the flow's databases |
| `make handoff`, `make check-views` | the hand-off views with their manifest, and the checks of the LEF against the GDS and netlist and of the Liberty views against the database's port slacks |
| `make check-stage-balance`, `make stage-map` | stage balance of the routed block from the register map, and the map regenerated from the RTL |
| `make signoff` | the whole sign-off run and the project's own checks |

From a clean checkout, `make finish ECO=0` took 3 h 33 min on run p11 with eight threads, with two trial global routes beside it: synthesis 4 min, floorplan to the tree 21 min, the repair stage 17 min, global route 85 min, detailed route 72 min and finishing 14 min. The ECO stage took 1 h 34 min and 1 h 40 min on runs p13 and p14, beside other runs (its detailed route from the guides 1 h 05 min and 1 h 09 min, peak 31.6 GB), and 1 h 11 min on run p15 after a 2 min extraction; on run p15 the extraction of its result took 2 min, the touch-up stage 39 min (peak 30.1 GB) and finishing with its three views 13 min, and a whole sign-off run took 4 h 26 min on run p5, so `make signoff` is best run in two parts, `make finish` and then `make signoff`, which starts from the finished layout. Run p16, from an empty build folder with nothing else on the machine but short checks, took 4 min for synthesis, 24 min from the floorplan to the tree, 10 min for the repair stage, 66 min for global route, 76 min for detailed route, 2 min for extraction and 98 min for the ECO stage (router peak 30.2 GB).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/sim/` holds the SRAM simulation models |
| `model/` | the bit-exact Python reference model, encoder and channel |
| `tb/`, `tests/` | the top-level bench, its vector generator and vectors, unit benches, tests of the own checks |
| `flow/` | synthesis, constraints by mode, and one OpenROAD script per physical stage |
| `scripts/` | the schedule generator, the project's own checks and a trial global route for diagnosis |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | the plan, the interface, the design review and the integration notes |
| `runs/` | the table of runs, their records and the layout picture |
