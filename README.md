# Etretat-LDPC slice

`ldpc_slice` is one downstream LDPC decoder slice of a 50G-PON ONU receiver, implemented as a flat ASAP7 block at 1.125 GHz (888 ps) with ten SRAM macros. It maps FFE samples to 4-bit channel LLRs with a context-dependent quadratic, decodes each 17,280-bit codeword of the LDPC(17280, 14592) code with four iterations of layered offset min-sum on 64 check-node lanes, and sends the information bits out at a fixed latency. An estimator refits the mapper coefficients from the decoded traffic and sends level targets back to the FFE.

The design is **not signed off**. The table below gives each target with its measured value and the run that gave it, and `signoff/pending` lists every open item. The current RTL is that of commit bea4291 and after, the reset change described under "Outline and RTL freeze"; the bench, coverage, mutants, the 128-lane runs and the four-state reset simulation pass on it. Its layout is run p16 (`runs/p16_reset_tree.rst`), built with `make` from synthesis through detailed routing, the ECO stage, the touch-up stage and the repair route. The touch-up stage mends setup by swapping 119 cells on the failing paths to their SLVT twins, delays the two early port registers' clock, buffers the slew misses, moves the output buffers onto their pins and patches hold, and routes only the nets that it changes; the repair route then clears the router's markers. Run p16's databases were lost with the machine that built them, so run p17 rebuilds the same RTL from synthesis with `make` (`runs/p17_rebuild.rst`). It repeats run p16 exactly through the repair stage and differs from global route on, and it has been taken through the ECO stage, so every layout figure below is still run p16's. A whole sign-off run on the final layout ended SIGNOFF OPEN: 27 checks passed, slack, electrical, clocks, routing and drc among them, and only rtl is open, on its two rows of `signoff/pending` ("Whole sign-off run"). The own checks pass: stage balance, port views, Vt mix, scan shift and pins on the final layout, and floorplan, fanout and reset on the stage databases and RTL that they read.

![Layout of run p16](runs/layout_p16_final.png)

Run p16 after the repair route: the posterior SRAMs in mirrored pairs along the north edge with the rotators in their channels, the check-state SRAMs on the east edge, the decoded-bit and histogram SRAMs in the south corners, the eight lane groups in columns under the posterior row, registers in red, and the monitor keep-out at 40% of the width and a third of the height. Wires and fill are not drawn.

## Targets and measured results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Codeword interval (last beat to last beat) | at most 6,000 cycles | 6,000 | signoff bench, run `workload`, `signoff run --only lock,design,bench,coverage,mutants` on commit af84bc7 |
| Codeword latency (last beat to first byte) | at most 6,200 cycles, identical | 5,610, spread 0 | signoff bench, run `workload`, commit af84bc7 |
| Mapper latency (port to write buffer) | at most 9 cycles | 4 | latency monitor in the RTL, signoff bench, commit af84bc7 |
| Sustained run at 128 lanes | 6,000 interval, fixed latency | 6,000, latency 4,536, spread 0; the run `short_reset` passes too | `make check-bench-128` (`tests/run_bench_128.sh`), commit af84bc7 |
| Clock, setup at SS with OCV | 888 ps, slack 0 or more | run p16 after the repair route: +13.1 ps at SS in func (from rotator 3's pass-2 `g_low[19].copy[3]` to group 0's pass-2 `posterior[205]`), +178.7 at TT, +230.0 at FF; shift met by over 3.5 ns. The same layout finished from the ECO stage, before the touch-up: -57.0 ps at SS on 14 ends. Run p15 (RTL 1915937): +8.1 ps. Run p5: -290.9 ps | whole `signoff run` on run p16 (`runs/p16_reset_tree.rst`); run p15 (`runs/p15_eco_touchup.rst`) and run p5 |
| Hold at FF | slack 0 or more | run p16 after the repair route: +2.3 ps at FF, +3.1 at TT, +11.0 at SS in both modes, worst on `scan_in[9]` to the SI pin of group 5's pass-2 `old_state[2][6]`, which the hold patch took from -9.3 ps. Run p15: +4.7 ps at FF | whole `signoff run` on run p16; run p15 |
| Slew (sign-off electrical) | 320 ps at every pin | run p16 after the repair route: passes at every corner in both modes, worst 303.5 ps at SS (`place35475/A`). Finished from the ECO stage: four pins over, worst 482.0 ps. Run p15: passes, worst 306.2 ps | whole `signoff run` on run p16; run p15 |
| Scan shift through every chain | every chain shifts | run p16 after the repair route: 16 chains, 41,175 scan flops shifted intact (run p15: 41,174) | `scripts/scan_shift_sim` (Verilator) on the final netlist of run p16 (`make check-scan`) and of run p15 |
| Clock tree | sign-off's clocks check: clock-pin slew 60 ps at TT, port registers within 5% of the mean | run p16 after the repair route: passes, 10 of 10; port-register skew at most 28.5 ps at SS against 44.4 ps, clock-pin slew at most 35.6 ps at TT. Finished from the ECO stage it failed at 44.8 ps (`level_variance[89]` and `[64]`, which the touch-up now clocks through a buffer). The own report `scripts/report_clock_tree` on the final database with its SPEF reads a register skew of 90.9 ps at SS (mean 539.6 ps, the clocks check's mean) | whole `signoff run` on run p16; `scripts/report_clock_tree` with the final SPEF at commit 0399518 |
| Stage balance after routing | within 20% | run p16 after the repair route: passes, nine stages between 690.5 ps (pass 2 s3) and 856.4 ps (pass 2 s2), 11.7 ps inside the 177.6 ps band, and the same figures on sign-off's SS parasitics. Stage 3 of each pass reaches the band only with the rotator-to-lane wire that it crosses (348.5 and 399.8 ps at synthesis, against 582.1 to 685.4 ps for the mapper stages). Run p15: 732.8 to 813.0 ps. Run p17's detailed-route database, before its ECO stage: passes, 731.5 to 846.9 ps, the s3 stages at 733.2 and 734.7 ps, 62.2 ps inside the band | `make check-stage-balance` (`scripts/check_stage_balance` with the final SPEF) at commit 0399518 on run p16; run p15; `scripts/check_stage_balance` with the SPEF on run p17's detailed-route database |
| Fanout after placement | at most 24 loads | run p16: 41,175 registers within 24, 496 clones, each with its original, the original's loads before cloning, its own loads after and the placed slack that called for it (run p15: 41,174 and 494) | `scripts/check_fanout` on run p16's cloning database (`runs/p16_clones.txt`) and on run p15's (`runs/p15_clones.txt`) |
| SLVT share | at most 25% of cells | 0.69% of 234,130 cells on run p16 after the repair route, with the touch-up's 119 swaps (run p15 after the touch-up stage: 0.28% of 233,279) | `scripts/check_vt_mix` on run p16 and on run p15 |
| Static IR drop | at most 3% per rail | run p16 after the repair route: VDD 1.64% (11.5 mV), VSS 1.45% (10.1 mV). Run p8: VDD 2.23%, VSS 1.85%. Fed at the 481 points where the chip's M8 straps cross the M7 pins, SRAMs at the specification's power, so an estimate | whole `signoff run` on run p16; run p8 (`runs/p8_grid.rst`) |
| Floorplan | 3:2 at 50%, keep-out, pin sides, orientations, chains, layers | 396.90 x 264.60 um (fixed) at 49.9%, all met; 16 chains of 2,542 or 2,543 flops hold all 40,679 scan flops | `scripts/check_floorplan` on run p16 |
| Routing (sign-off routing check) | no open, short or rule violation, nothing above M7 | run p16 after the repair route: passes, 5 of 5 items, 2,364,193 um of signal wire, 0 of 236,344 nets open. Run p5: passes | whole `signoff run` on run p16; run p5 |
| DRC (sign-off deck) | no marker in a judged rule | run p16 after the repair route: passes (216 of 1,080 windows). Run p8 as routed: 17 markers; run p5: 259 V1.S.3 markers | whole `signoff run` on run p16; runs p8 and p5 |
| Final netlist against the RTL (sign-off rtl check) | every register and macro input matches | run p16: on the placed database 532 of 41,036 registers fail and no macro input, and on the cloning stage's database 9,028 of 41,359 registers and 1,596 of 2,286 macro inputs. The 532 are the design's (write-buffer slot bits behind registers that synthesis re-encodes, the re-encoded bits themselves, rotator 0's pass-1 `block_shift` bits and four `hold_llr` bits) and stand as the open row `ldpc_slice:rtl:registers`; the part that cloning adds is a fault of the check, which loses cloned registers' partners (the tool row `ldpc_slice:rtl:macros`, with equiv on the final netlist and the rtl check on the placed database standing in). Run p15 after the ECO stage: 9,024 of 41,354 registers and the same 1,596 macro inputs | `signoff run --only rtl` on run p16's placed and cloning databases (19 min each), on run p15 after the ECO stage (22 min), on run p7's stage databases (`runs/p7_rebuild.rst`) |
| Planned size (`cells` in the limits) | 428,000 cells planned; sign-off's size check allows 1.5 times that in the synthesized netlist, buffers and ties aside | 203,913 counted by the check on run p16's netlist (commit bea4291; 204,230 on the netlist of 1915937) | whole `signoff run` on run p16; `signoff run --only size` on run p15 |
| Function checks of sign-off | lock, design, bench, coverage, mutants | all pass in the whole run on run p16 after the repair route (bench 13 of 13 items with the ten runs, `short_reset` among them; mutants with the same three survivors as `runs/mutants_07f068c.rst`) | whole `signoff run` on run p16 |
| Reset, four-state | no control output unknown after reset | known from cycle 32 of reset on | `scripts/reset_xsim`, commit bea4291 |
| Power on the bench's workload | no limit of its own | run p16 after the repair route: 139.3 mW at TT on the run `workload` at 888 ps (internal 82.7, switching 33.4, leakage 1.6; clock 28.5, SRAMs 53.8 at the specification's figures), without glitches, so an estimate. Run p15: 141.6 mW | whole `signoff run` on run p16; run p15 |
| Gate-level checks of sign-off | equiv, gatesim, lvs pass | run p16 after the repair route: equiv 6 of 6, gatesim 20 of 20, lvs 7 of 7 (metal and vias traced to the cells' pins; the kit has no device deck), grid 7 of 7, structure 6 of 6, placement 4 of 4 | whole `signoff run` on run p16 ("Whole sign-off run") |

## Whole sign-off run

`signoff run signoff/ldpc_slice.toml --record -j 5` on run p16 after the repair route (built by `make handoff` at commit a147752, `runs/p16_reset_tree.rst`) ran from 19:42 to 21:38 UTC (1 h 56 min, the routing check the last to end) and ended **SIGNOFF OPEN**: 27 passed, rtl open on the two rows of `signoff/pending`, nothing failed. It wrote `runs/signoff.csv` (setup +13.1 ps, hold +2.3 ps, power 139.3 mW, cell area 33,882 um2).

| Verdict | Checks |
|---|---|
| PASS | lock, design, size (203,913 of 428,000 cells planned), bench 13 of 13, structure, coverage, grid, equiv 6 of 6, gatesim 20 of 20, power, mutants (the same three survivors as `runs/mutants_07f068c.rst`), crossings, lvs 7 of 7, macros, drc, placement, ir, electrical 13 of 13, parasitics, slack 36 of 36, corners, exceptions, constrained, sdc, clocks 10 of 10, routing 5 of 5, goals |
| N/A | frozen, rebuilt (nothing listed), antenna (the kit has no antenna rules), levels (no hardened block), faults (none listed), record (figures written, not compared) |
| OPEN | rtl: 9,030 of 41,358 registers and 1,596 of 2,286 macro inputs, both on `signoff/pending`; the tool row was tried again on sign-off 1.6d and fails the same macro inputs |

### Whole sign-off run on the layout finished from the ECO stage

`signoff run signoff/ldpc_slice.toml --record -j 5` on run p16 finished from the ECO stage (built by `make handoff FINISH_FROM=eco` at commit a785914, `runs/p16_reset_tree.rst`) ran from 10:57 to 12:45 UTC (1 h 49 min, the routing check the last to end) and ended **SIGNOFF FAIL**: 24 passed; failed slack, clocks, electrical; open rtl; not applicable frozen, antenna, rebuilt, levels, faults, record. It wrote `runs/signoff.csv` (power 139.3 mW, setup -57.0 ps, hold -9.5 ps, cell area 33,881 um2).

| Verdict | Checks |
|---|---|
| PASS | lock, design, size (203,913 of 428,000 cells planned), bench 13 of 13, structure, coverage, crossings, gatesim 20 of 20, equiv 6 of 6, mutants (the same three survivors as `runs/mutants_07f068c.rst`), lvs 7 of 7, placement, power, drc, grid, parasitics, corners, ir, exceptions, constrained, sdc, macros, routing, goals |
| N/A | frozen, rebuilt (nothing listed), antenna (the kit has no antenna rules), levels (no hardened block), faults (none listed), record (figures written, not compared) |
| OPEN | rtl: 9,030 of 41,358 registers and 1,596 of 2,286 macro inputs, both on `signoff/pending` |
| FAIL | slack (setup -57.0 ps at SS on 14 ends, hold -9.5 ps on one end), electrical (four slew pins), clocks (port-register skew 44.8 against 44.4 ps), the same figures as their own runs |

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
| `make synth`, `make floorplan`, `make place`, `make tree`, `make cts`, `make groute`, `make route`, `make eco`, `make touchup`, `make reroute`, `make finish` | the flow, one checkpoint database a stage under `build/flow/`, eight threads; the ECO stage routes every signal net again from its guides, the touch-up stage after it mends what is left and routes only the nets that it changes, and the repair route runs the router's repair iterations on its result |
| `make report-clock-tree`, `make check-fanout`, `make check-floorplan` | the project's own reports and checks on the flow's databases |
| `make handoff`, `make check-views` | the hand-off views with their manifest, and the checks of the LEF against the GDS and netlist and of the Liberty views against the database's port slacks; with `FINISH_FROM=eco` (or `route`) the final database is made from that stage, and every later `make` that needs it, the own checks included, must be given the same setting, or it builds the touch-up and repair-route stages first |
| `make check-stage-balance`, `make stage-map` | stage balance of the routed block from the register map, and the map regenerated from the RTL |
| `make signoff` | the whole sign-off run and the project's own checks |

From a clean checkout, `make finish ECO=0` took 3 h 33 min on run p11 with eight threads, with two trial global routes beside it: synthesis 4 min, floorplan to the tree 21 min, the repair stage 17 min, global route 85 min, detailed route 72 min and finishing 14 min. The ECO stage took 1 h 34 min and 1 h 40 min on runs p13 and p14, beside other runs (its detailed route from the guides 1 h 05 min and 1 h 09 min, peak 31.6 GB), and 1 h 11 min on run p15 after a 2 min extraction; on run p15 the extraction of its result took 2 min, the touch-up stage 39 min (peak 30.1 GB) and finishing with its three views 13 min, and a whole sign-off run took 4 h 26 min on run p5 and 1 h 49 min on run p16 (`-j 5`, its routing check the last to end), so `make signoff` is best run in two parts, `make finish` and then `make signoff`, which starts from the finished layout. Run p16, from an empty build folder with nothing else on the machine but short checks, took 4 min for synthesis, 24 min from the floorplan to the tree, 10 min for the repair stage, 66 min for global route, 76 min for detailed route, 2 min for extraction and 98 min for the ECO stage (router peak 30.2 GB). Its touch-up stage took 68 min (pin access 16 min, four starts of the router, peak 31.7 GB), the repair route 39 min and finishing 15 min. Run p17, the same way on a new machine, took 4, 23, 12, 73 and 78 min for those stages, 2 min for extraction and 89 min for the ECO stage (router peak 30.3 GB).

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
