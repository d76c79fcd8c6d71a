# Etretat-LDPC slice

`ldpc_slice` is one downstream LDPC decoder slice of a 50G-PON ONU receiver, implemented as a flat ASAP7 block at 1.125 GHz (888 ps) with ten SRAM macros. It maps FFE samples to 4-bit channel LLRs with a context-dependent quadratic, decodes each 17,280-bit codeword of the LDPC(17280, 14592) code with four iterations of layered offset min-sum on 64 check-node lanes, and sends the information bits out at a fixed latency. An estimator refits the mapper coefficients from the decoded traffic and sends level targets back to the FFE.

The design is **not signed off**. The table below gives each target with its measured value and the run that gave it, and `signoff/pending` lists every open item. The last whole sign-off run (run p5's layout, second run, `runs/p5_signoff.rst`) completed with SIGNOFF FAIL on three pending rows that had nothing left under them; with the list as it now stands its verdict is OPEN. The current layout is run p14 (`runs/p13_eco_trials.rst`): run p12's routed database (the RTL of 37f33b4 on the fixed outline, `runs/p11_rebuild.rst`) taken through the ECO stage of commit f5779ad and finished. Its setup (-27.4 ps at SS on four ends), hold (-5.5 ps at FF on `scan_in[13]`) and slew (one pin) figures below are from `--only` checks, not from a whole sign-off run. The ECO stage was run by hand on that database, since run p12's database is not what `make route` gives today (the record says why), so run p14 is not a layout of `make` as committed. The lanes have since been rebalanced for stage balance (commit 1915937, merged at 6047164), so the RTL on this line is no longer that of run p14; its build, run p15, has reached global route (`runs/stage_rebalance_synthesis.rst`).

![Layout of run p14, finished after the ECO stage](runs/layout_p14_final.png)

Run p14, finished after the ECO stage on run p11's placement: the posterior SRAMs in mirrored pairs along the north edge with the rotators in their channels, the check-state SRAMs on the east edge, the decoded-bit and histogram SRAMs in the south corners, the eight lane groups in columns under the posterior row, registers in red, and the monitor keep-out at 40% of the width and a third of the height. Wires and fill are not drawn.

## Targets and measured results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Codeword interval (last beat to last beat) | at most 6,000 cycles | 6,000 | signoff bench, run `workload`, commit 07f068c |
| Codeword latency (last beat to first byte) | at most 6,200 cycles, identical | 5,610, spread 0 | signoff bench, run `workload`, commit 07f068c |
| Mapper latency (port to write buffer) | at most 9 cycles | 4 | latency monitor in the RTL, signoff bench, commit 07f068c |
| Sustained run at 128 lanes | 6,000 interval, fixed latency | 6,000, latency 4,536, spread 0 | `tests/run_bench_128.sh`, commit 3501b49 |
| Clock, setup at SS with OCV | 888 ps, slack 0 or more | run p14: -27.4 ps, 4 ends, TNS -0.08 ns; TT and FF met. The misses run from rotator 3 and 4 registers to group 0's pass-2 posterior registers and rotator 3's `coarse_s1` registers. Run p12 as routed: -60.7 ps, 36 ends, TNS -0.64 ns, the worst path from a write-select copy register to `u_p5`'s write data. Run p13 (the ECO stage of commit ae80685 on run p12's routed database): -757.1 ps, 214 ends, on nets that the stage changed and timed with no wire. Run p11 as routed (final global route before commit 4cbccc1): -159.3 ps; run p10: -176.3 ps; run p5 (last whole run): -290.9 ps | `signoff run --only slack` on run p12 as routed, without the ECO stage (`runs/p11_rebuild.rst`), and on runs p13 and p14 (`runs/p13_eco_trials.rst`); runs p11, p10, p5 |
| Hold at FF | slack 0 or more | run p14: -5.5 ps at FF (2 ends) and -3.6 ps at TT (1 end), `scan_in[13]` first, in both modes; met at SS. Run p13: met at every corner in both modes, +1.2 ps at FF. Run p12 as routed: -17.0 ps at FF (34 ends), -17.2 ps at SS (2 ends) and -18.5 ps at TT (3 ends), `scan_in[13]` first at every corner, in both modes; run p11: -18.1 ps at FF (267 ends) | `signoff run --only slack` on runs p14 and p13 and on run p12 as routed; run p11 |
| Slew (sign-off electrical) | 320 ps at every pin | run p14: one pin over at each corner, a `scan_en` tree buffer's input (386.5 ps at SS); no capacitance pin over. Run p12 as routed: 225 pins over at SS, 147 at TT, 136 at FF, worst 886 ps at the data pins of rotator 3's pass-1 copy registers. Run p13: 267 / 192 / 176, worst 1,943 ps, and nine pins over the capacitance limit. Run p11: 216 / 161 / 139 | `signoff run --only electrical` on runs p14 and p13 and on run p12 as routed; run p11 |
| Scan shift through every chain | every chain shifts | 16 chains, 40,616 scan flops shifted intact | `scripts/scan_shift_sim` (Verilator) on the final netlist of run p5 |
| Clock tree (own report) | no limit of its own | run p11 as routed, with the final SPEF: registers 494.9 to 562.9 ps at SS (skew 68.0 ps), TT 370.4 to 429.8 ps (59.3), FF 300.1 to 354.2 ps (54.1); SRAMs 1.7 to 40.4 ps before the register mean at SS. Run p10 as routed: skew 68.5 ps at SS | `scripts/report_clock_tree` on run p11's final database |
| Stage balance after routing | within 20% | missed on the RTL of 37f33b4: slowest stage pass 2 s3 at 915.8 ps (it holds failing ends); pass 1 s2 718.5, pass 1 s4 686.5 and pass 2 s4 623.9 ps are below the 738.2 ps floor. Run p13: pass 2 s3 at 954.3 ps, pass 1 s4 685.3 and pass 2 s4 620.7 ps below the floor. Run p14: pass 2 s3 at 866.0 ps, pass 1 s4 685.5 and pass 2 s4 618.8 ps below the 688.4 ps floor | `scripts/check_stage_balance` on run p12 as routed (run p11: the same three stages) and on runs p13 and p14; the lanes were rebalanced on commit 1915937 (merge 6047164), whose build (run p15) has not yet been routed (`runs/stage_rebalance_synthesis.rst`) |
| Fanout after placement | at most 24 loads | 41,062 registers within 24, 510 clones | `scripts/check_fanout` on run p11's cloning database (run p8's gave the same) |
| SLVT share | at most 25% of cells | 0.77% of 234,825 cells on run p14 (run p13: 0.79%; run p11 as routed: 0.76%) | `scripts/check_vt_mix` on runs p14 and p13 and on run p11 as routed |
| Static IR drop | at most 3% per rail | run p8 (grid with M2 rails, M5 at 10.8 um): VDD 2.23%, VSS 1.85%, the ir check passes. Run p5 (old grid): VDD 1.91%, VSS 1.88%. Both fed at the 481 points where the chip's M8 straps cross the M7 pins, SRAMs at the specification's power, so an estimate | `signoff run --only ir` on run p8 as routed (`runs/p8_grid.rst`); sign-off ir check, run p5 |
| Floorplan | 3:2 at 50%, keep-out, pin sides, orientations, chains, layers | 396.90 x 264.60 um (fixed) at 49.9%, all met; 16 chains of 2,534 or 2,535 flops | `scripts/check_floorplan` on run p8 |
| Routing (sign-off routing check) | no open, short or rule violation, nothing above M7 | run p5: 0 of 241,077 nets open, 0 shorts, 0 violations. The detailed routes of runs p10, p11 and p12 ended with no violation of their own; the check was not run on them | second whole sign-off run, run p5; the route stages of runs p10, p11 and p12 |
| DRC (sign-off deck) | no marker in a judged rule | run p13 (the ECO stage's detailed route): passes (216 of 1,080 windows). Run p10 as routed: passes; not run on runs p11 and p12. Run p8 as routed: 17 markers at the pin edge of `u_p3`; run p5: 259 V1.S.3 markers | `signoff run --only drc` on run p13 (59 min at `-j 2`) and on run p10 as routed (37.6 min); run p8; run p5 |
| Final netlist against the RTL (sign-off rtl check) | every register and macro input matches | 8,837 of 40,797 registers and 1,596 of 2,286 macro inputs do not. On run p7 the check alone leaves 532 registers before cloning and 8,908 plus the 1,596 macro inputs after it; the part that cloning adds is a tool item (the check loses cloned registers' partners), with equiv on the final netlist and the rtl check on the placed database standing in; the 532 are the design's (write-buffer slots behind registers that synthesis re-encodes), and a `[[retimed]]` entry for those registers, tried on run p11's placed database, still left 528, so it is not kept | both whole sign-off runs, run p5; `signoff run --only rtl` on run p7's stage databases (`runs/p7_rebuild.rst`) and on run p11's placed database |
| Planned size (`cells` in the limits) | at most 428,000 cells in synthesis (twice the planned 214,000) | 204,357 counted by the check (215,690 synthesized cells with buffers) | `signoff run --only size` on the netlist of 37f33b4 (run p7's synthesis, 2026-12-21) |
| Function checks of sign-off | lock, design, bench, coverage, mutants | all pass; mutants 29 of 30 and 18 of 20 in control logic (survivors in `runs/mutants_07f068c.rst`), coverage passes | whole sign-off run on commit 07f068c (run p5), and `signoff run --only bench,coverage,mutants` on the RTL of 37f33b4 and of 1915937 (the same three survivors) |
| Reset, four-state | no control output unknown after reset | known from cycle 32 of reset on | `scripts/reset_xsim`, commit 07f068c |

## Outline and RTL freeze

The outline is fixed at 396.90 x 264.60 um (105,020 um2, the specification's goal on die area), the block's hand-off outline, frozen with the RTL of 37f33b4: the floorplan stage takes it as numbers, with a core margin of 2.16 um on every side. It is the 3:2 die whose core held that RTL's synthesized cells and the ten SRAMs (23,748 um2) at 50%; earlier runs derived the outline from each synthesis (table below).

| Figure | Commit 07f068c (run p5) | Commit 37f33b4 (floorplan stage only) |
|---|---|---|
| Synthesized cells | 27,975 um2 | 27,218 um2 |
| Die width | 399.33 um | 396.90 um |
| Die height | 266.22 um | 264.60 um |
| Die area | 106,310 um2 | 105,020 um2 |
| Core area | 103,453 um2 at 50.0% | 102,181 um2 at 49.9% |

RTL freeze was declared at commit 07f068c. Run p5's stage-balance check then failed (mapper s3, pass 1 s2 and pass 2 s2 more than 20% of the period below pass 1 s3, `runs/p5_signoff.rst`), and that report is the reason for the one change since: pass 1 and pass 2 select their check state in stage 2, and the mapper registers its rounded LLR in stage 3 (merge 37f33b4). The stage count, the schedule and the latency figures are unchanged, and bench, coverage and mutants pass on it. RTL freeze is declared again at 37f33b4, whose outline above is the one to add to the limits as the goal on die area. The earlier candidate, regrouping the write buffer's clock gates, was met in the tree stage instead (`runs/p3_split_gates.rst`). From here on an RTL change needs a reason from a report, a review or a failing test. Run p12's stage-balance miss is the reason for the next one: stage 3 of each lane now only subtracts `R_old` from the posterior, and the clamp of `Q`, the signing of `R_new` and pass 1's offset move to the neighbouring stages (commit 1915937, `runs/stage_rebalance_synthesis.rst`). The stage count, the schedule, the latency figures and the outputs are unchanged.

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off; where it cannot serve the design, `signoff/pending` has a row whose reason starts with `tool:`, which names what stands in), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and Python 3 with NumPy and pytest.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests and the project's own check tests (CI runs it through `.ci/run`) |
| `bash tests/run_bench.sh` | the top-level bench, all runs, in Verilator, with the SRAM enable checker bound into the slice |
| `make synth`, `make floorplan`, `make place`, `make tree`, `make cts`, `make groute`, `make route`, `make eco`, `make finish` | the flow, one checkpoint database a stage under `build/flow/`, eight threads |
| `make report-clock-tree`, `make check-fanout`, `make check-floorplan` | the project's own reports and checks on the flow's databases |
| `make handoff`, `make check-views` | the hand-off views with their manifest, and the checks of the LEF against the GDS and netlist and of the Liberty views against the database's port slacks |
| `make check-stage-balance`, `make stage-map` | stage balance of the routed block from the register map, and the map regenerated from the RTL |
| `make signoff` | the whole sign-off run and the project's own checks |

From a clean checkout, `make finish ECO=0` took 3 h 33 min on run p11 with eight threads, with two trial global routes beside it: synthesis 4 min, floorplan to the tree 21 min, the repair stage 17 min, global route 85 min, detailed route 72 min and finishing 14 min. The ECO stage took 1 h 34 min and 1 h 40 min on runs p13 and p14, beside other runs (its detailed route from the guides 1 h 05 min and 1 h 09 min, peak 31.6 GB), and a whole sign-off run took 4 h 26 min on run p5, so `make signoff` is best run in two parts, `make finish` and then `make signoff`, which starts from the finished layout.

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
