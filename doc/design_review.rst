Design review
=============

The architecture plan was reviewed before design work by reviewers who had no part in it and worked concrete cases through it. A second review of the plan added cases R-1 to R-3. Each finding below names the case that failed, the fix that went into the specification, and the test or run that covers it. Test names are bench runs (``+test=NAME``), unit benches under ``tests/unit/`` and generator checks in ``scripts/gen_schedule.py``.

Serious findings
----------------

===== ========================================================== ============================================================ =========================================================
Case  Failing case                                               Fix                                                          Covered by
===== ========================================================== ============================================================ =========================================================
DR-1  Columns loaded in natural order are read by their first    The write buffer stores each column in the rotation of its   Bit-exact decode against the model in every bench run;
      layer with the wrong relative shift and stay off through   last writer, and the extractor unrotates with the same       decoder unit bench (weight-12 column, iterations 1 and 2).
      all four iterations.                                       69-entry table.
DR-2  Pass 1 of layer l+2 reads a column before pass 2 of        Scoreboard over the 69 columns (see R-1 for the final rule). RTL assertion in the controller; generator check over the
      layer l has written it.                                                                                                 whole schedule.
DR-3  At 64 lanes one shared rotator and lane set needs 8,800    Separate pass-1 and pass-2 rotators and lanes.               Sustained run at 64 lanes (``workload``) and at 128 lanes
      cycles a codeword.                                                                                                      (``tests/run_bench_128.sh``).
DR-4  The histogram memory starts at all ones and is never       Sweep reads and clears every row; after reset all 256 rows   Gate simulation from all ones (signoff gatesim); bench
      cleared, so gate simulation and RTL disagree.              are cleared before binning.                                  runs with one and two windows compared with the model.
DR-5  The codeword that first uses a new coefficient set         A set from the window ending with codeword n applies whole   ``gaps`` (same samples with and without stalls);
      depends on distributor timing.                             from codeword n+3; a write applies at the next codeword      ``cancel`` (write meeting a pending set).
                                                                 start and cancels a pending set.
DR-6  Held samples in the parity part have no decoded bit.       The extractor reads every transmitted column and hands the   Bench runs with a window end compare targets, means and
                                                                 estimator each held sample's bits.                           coefficients with the model.
DR-7  ``smp_ready`` accepts a beat while the input interface is  ``smp_ready`` falls the cycle after ``rst_n`` is sampled low ``reset`` (beats offered in every cycle, access in the
      being reset.                                               and rises on the edge on which the last leaf releases.       first cycle after reset).
DR-8  The first area estimate and lane band left out the lane    Area derived from a register count; die and band heights     First synthesis and placement records in ``runs/``.
      state registers.                                           sized from it.
DR-9  Mapper latency was counted from the wrong beat.            The throttle holds the first beat of a codeword; sample 7 is Latency monitor in the top (every sample, every
                                                                 evaluated under both right decisions.                        run); ``gaps``.
DR-10 Flat synthesis merges register replicas and the reset      Replicas carry a keep attribute; a post-placement stage      ``scripts/check_fanout`` on the placed database.
      tree.                                                      clones registers above 24 loads.
===== ========================================================== ============================================================ =========================================================

Minor findings
--------------

====== ============================================================ ============================================================ =====================================
Case   Failing case                                                 Fix                                                          Covered by
====== ============================================================ ============================================================ =====================================
DR-11  Compressed-state access at layer boundaries exceeded the     New state is written during pass 2 in free slots; the stall  Generator figures in the plan.
       stall budget.                                                budget follows the generator.
DR-12  Pass 2 picks min2 on the wrong edge with separate orders.    The least position is stored as a canonical block index.     Bit-exact decode.
DR-13  The first sample's left decision came from power-up state.   Set to 0 by the codeword start.                              Gate simulation from all ones.
DR-14  A clock gate shut in reset leaves stale valid stages.        Each gate's enable is forced on while its unit is in reset.  Gate simulation from all ones.
DR-15  Five status reads overflow a four-entry reply queue.         16 entries, at most 8 reads per codeword (see R-2).          ``status`` (burst of 8 reads during output).
DR-16  An early ``smp_last`` starts a decode inside a decode.       Short and long codewords are dropped and counted.            ``framing``.
DR-17  Two held samples in one histogram row lose a count.          One held sample every four cycles.                           Histogram and target comparison.
DR-18  Check-state read pins faced away from the lanes.             C0 and C1 on the east edge, pins facing west.                Floorplan check.
DR-19  Target registers behind a clock gate miss the port clock     Port registers on the ungated clock.                         Signoff clocks check.
       arrival limit.
DR-20  IR analysis fed at every M7 pin treats the chip's grid as    Feed points only where the chip's M8 straps cross; the chip  Signoff ir check.
       ideal.                                                       drop adds on top (integration notes).
DR-21  A shift SDC with ``scan_en`` at 1 leaves gated registers     The flow leaves ``scan_en`` free; only sign-off modes hold   Signoff timing in mode ``shift``.
       untimed.                                                     it.
====== ============================================================ ============================================================ =====================================

Second review
-------------

===== ============================================================ ============================================================ =====================================
Case  Failing case                                                 Fix                                                          Covered by
===== ============================================================ ============================================================ =====================================
R-1   A weight-12 column is read by pass 1 of layer 1 before the   A column is marked at its layer's pass-1 read and cleared at Controller assertion; generator check
      pass-2 write of layer 0, because the mark covered only the   that layer's pass-2 write. Stalls are recounted with this    that every read sees its previous
      pass-2 read to write span.                                   rule.                                                        writer; bit-exact decode.
R-2   A full reply queue lowered ``smp_ready`` for about 1,720     The queue never lowers ``smp_ready``. It holds 16 replies,   ``status``.
      cycles and let later slices' codewords overtake this one at  the distributor sends at most 8 reads a codeword, and a read
      the framer.                                                  that finds the queue full is dropped and counted.
R-3   Whether a coefficient write cancelled an estimator set       A set is pending from the capture of the window's last beat  ``cancel`` (a write before the set is
      depended on whether the set had been derived yet.            until codeword n+3 starts, derived or not.                   derived).
===== ============================================================ ============================================================ =====================================
