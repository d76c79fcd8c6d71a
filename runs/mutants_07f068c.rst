Mutant survivors at commit 07f068c
==================================

``signoff run signoff/ldpc_slice.toml --only lock,design,bench,coverage,mutants`` passed on commit 07f068c with 29 of 30 mutants caught over all modules and 18 of 20 in control logic. Three mutants survived::

    survivor 23 (all): rtl/ldpc_reset_buffer.sv:13: u_decoder.g_reset_branch[0].u_reset_leaves.g_leaf[5].leaf inverted
    survivor 98 (control): rtl/ldpc_estimator_derivation.sv:567: 'state == RECIPROCAL && count == 4'd4' stuck at 1 as the condition of 'case (control.source)', in the logic of u_estimator.u_derivation.count_exponent
    survivor 102 (control): rtl/ldpc_sram_256x256.sv:18: u_decoder.u_p3.chip_enable stuck at 1

Each was applied by hand to a scratch copy of the RTL and run through every bench run, with a probe copy of the bench that hashes every output port on every cycle. None of the three changes any port in functional operation, so no bench check written from the specification can catch them. No bench change was made. They stay listed here as known weaknesses of the mutant score.

Survivor 23 (scoreboard reset leaf inverted)
    Leaf 5 resets scoreboard part 1 (columns 23 to 45). Inverted, that part is cleared on every cycle of operation, which switches the interlock off for those columns. With the generated schedule pass 1 never waits on a mark (0 scoreboard waits in every run, and 10,484 mark cycles of part 1 per codeword on the real RTL), so removing the marks changes nothing at the ports. The output hashes of all 9 runs equal those of the real RTL. The controller's own assertion does catch it (``write of column 24 clears no mark``, every run fails in ``tests/run_bench.sh``), but sign-off's mutant check reads the RTL without assertions. A port test would need a schedule in which pass 1 waits, which the schedule ROM never produces.

Survivor 98 (exponent register of the count loaded on every cycle)
    The count exponent is used only at level steps 6 and 7. Through steps 0 to 8 the reciprocal unit's input is the window count, which loads only while the derivation is idle, so the reloaded exponent equals the one captured at step 0. The values used at those steps are identical on both designs (506 uses in all), and so are the output hashes.

Survivor 102 (chip enable of P3 stuck at 1)
    With ``scan_en`` at 0 the macro also reads while idle. Writes are unchanged, and the read-data register loads only on the edge after a requested read, so only power changes. The one visible difference is an access with ``scan_en`` at 1, which the interface excludes in functional operation, so no port outcome is specified for it.

    The plan now states when each macro is enabled ("SRAM enables"), and the checker that ``tests/run_bench.sh`` binds into the slice fails every run with this mutant applied: ``P3 is enabled with neither a read nor a write`` in the first cycle, and ``P3 was enabled in 5931 cycles for the decode started at edge 2281, expected 3300`` in run ``workload``, and a like error at every later decode. Sign-off's bench may not reach inside the design, so the survivor stays for sign-off's mutant check.

Not run: a sign-off mutant run after this analysis, since no bench file changed.
