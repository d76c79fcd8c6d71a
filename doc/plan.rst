Etretat-LDPC slice: design plan
===============================

``ldpc_slice`` is one downstream LDPC decoder slice of a 50G-PON ONU receiver, hardened as a flat ASAP7 block. It takes a stream of FFE samples, maps each sample to a 4-bit channel LLR with a context-dependent quadratic, decodes each 17,280-bit codeword with four iterations of layered offset min-sum, and sends the 14,592 information bits out as bytes at a fixed latency. An estimator watches one sample in 128, refits the mapper coefficients at the end of each window and sends new level targets back to the FFE. The clock is 1.125 GHz (888 ps), and the slice accepts one codeword every 6,000 cycles. Ports, packets and registers are in the interface specification, "Interface of ldpc_slice".

The Python reference model in ``model/`` fixes every intermediate width below, and the RTL is bit-exact against it.

Code
----

The code is the LDPC mother code of IEEE Std 802.3ca (clause 142.2.4), as reused by ITU-T G.9804.2 (clause B.1.2, with the puncturing of clause B.1.3): a 12 x 69 matrix of 256 x 256 circulants with 275 nonzero blocks. Layer 1 has 22 blocks and every other layer 23. Columns 0 to 16 have weight 6, columns 17 to 66 weight 3, column 67 weight 12 and column 68 weight 11. Block (*l*, *c*) with exponent *e* connects check *i* of layer *l* to bit 256 *c* + ((*i* + *e*) mod 256). Columns 0 to 56 carry the 14,592 information bits. Of the 17,664 code bits, the last 384 (bits 128 to 255 of column 67 and all of column 68) are not transmitted, so transmitted bit *t* is code bit *t*. The exponent table and the map of untransmitted bits are typed into ``model/code.py``, which cites its source and states any assumption.

Mapper
------

Sample *j* of a codeword has value *y* (-128 to 127). Its context is *c* = 2 *l* + *r*, where *l* and *r* are the hard decisions of samples *j* - 1 and *j* + 1 (1 when the sample is 0 or more). Sample 0 takes *l* = 0 and sample 17,279 takes *r* = 0.

The mapper evaluates, exactly::

    acc = A[c] * y*y + B[c] * y * 2**8 + C[c] * 2**12        (units of 2**-20 LLR)
    llr = sign(acc) * ((abs(acc) + 2**19) >> 20)              (nearest, ties away from zero)
    llr = min(max(llr, -7), 7)

A, B and C are signed 16-bit values with 20, 12 and 8 fraction bits. ``acc`` fits in 34 bits. A positive LLR favours bit 0.

The RTL evaluates nine lanes for every beat: one per sample, with sample 7 taking *r* = 0, and a ninth for sample 7 with *r* = 1. The right neighbour of sample 7 is in the next beat, which the distributor may hold back, so both LLRs of sample 7 enter the write buffer and the first decision of the next beat picks one before the column is written. The last beat of a codeword picks *r* = 0. The pipeline counts edges from the capture of the beat in the port registers:

=========== ============== ===================================================================
Edge        Register       Work
=========== ============== ===================================================================
1           stage 1        samples, their squares, one-hot context selects
2           stage 2        coefficient select, radix-4 Booth partial products of ``A*y*y``, ``B*y*2**8`` and ``C*2**12`` in 13 rows, carry-save reduction to four rows
3           stage 3        reduction to two rows, one 32-bit addition, rounding and saturation
4           beat register  rotation to the column's stored slot order
=========== ============== ===================================================================

The mapper latency is therefore 4 cycles. The sum in stage 3 is ``acc + 2**19`` (the half is part of the constant that the first row carries in its free upper bits), so the rounded LLR is bits 31 to 20 of it, less one at a negative tie (bits 19 to 0 zero and the value 0 or below), and saturation compares those 12 bits with ±7. Stage 3 registers only the 4-bit LLR.

Decoder
-------

The posterior of every code bit starts as its channel LLR, sign-extended to 6 bits, and 0 for an untransmitted bit. The decoder runs exactly four iterations, each over layers 0 to 11 in order. Layer *l* processes all its blocks for its 256 checks. For check *i* and each of its edges *k* (a block of the layer, numbered in the layer's canonical order, ascending column)::

    R_old = r(old state of check i, old sign of edge k)      (0 in iteration 1)
    Q     = sat6(P - R_old)
    m     = min(abs(Q), 15)
    s     = 1 if Q < 0 else 0

with ``sat6`` clamping to -31 to 31. The new state of the check is built over its edges in the pass-1 order of the layer, starting from min1 = min2 = 15, idx = 0, parity = 0::

    if m < min1:   min2 = min1; min1 = m; idx = k
    elif m < min2: min2 = m
    parity ^= s

and then each edge is written back::

    P_new = sat6(Q + r(new state of check i, s))

where ``r(state, sign)`` has magnitude max((min2 if k = idx else min1) - 1, 0), an offset of 1, and is negative when ``parity ^ sign`` is 1. The R values do not depend on the order of the edges, so the model may process the edges in any order. The old state of a check is the new state that the same layer left in the previous iteration, and the old sign of an edge is the ``s`` of that edge then.

After iteration 4, the decoded bit of each position is 1 when its posterior is negative.

Decoder schedule
----------------

Pass 1 of layer *g* and pass 2 of layer *g* - 1 run side by side in slots of three posterior port cycles: a pass-1 read, a pass-2 read and a pass-2 write. With ``LANES`` = 128 every tenth slot is followed by one loading cycle. With ``LANES`` = 64 a slot has four cycles and the fourth is the loading cycle. A block read at edge *t* is in the macro's read register after *t* + 1, leaves the first rotator stage at *t* + 2 and reaches the lanes in ``256/LANES`` lane cycles from *t* + 3. Its pass-2 write goes out in the write cycle two slots after its read, 7 or 8 edges later at 128 lanes and 9 at 64.

The lanes register lane cycle *j* of that block in three stages, the first at edge *t* + 3 + *j*, the same edge at which its posteriors leave the rotator:

======== =========================================================== ==============================================================
Register Pass-1 lane                                                 Pass-2 lane
======== =========================================================== ==============================================================
stage 2  magnitude and sign of ``R_old``                             ``R_old`` as a signed value, magnitude and parity of ``R_new``
stage 3  ``Q`` before its clamp to ±31                               ``Q`` before its clamp, magnitude and parity of ``R_new``
stage 4  min1, min2, idx and parity of the check, updated with ``Q`` ``P_new`` of the written row
======== =========================================================== ==============================================================

Stage 3 only subtracts, because the posteriors reach it from the rotator's registers over the longest wires of the lane band. Pass 2 clamps ``Q`` in stage 4, where it also gives ``R_new`` its sign and adds it. Pass 1 never clamps ``Q``, since the clamp changes neither ``min(abs(Q), 15)`` nor the sign of ``Q``.

Stage 2 reads the check state of the layer. Pass 1 opens a layer only once its last state row has been read, or its zero state set, so the last state plane loads at least one edge before the first window of the layer reaches stage 2, and a hand-over to pass 2 comes at least two edges before the first pass-2 window. Each lane group asserts that no plane load or hand-over meets a window in stage 2.

A layer switch hands the old and new check state of the pass-1 layer to pass 2 once both passes have drained their lanes. From the second iteration on, pass 1 then waits while the 14 state rows of its next layer are read, about 16 cycles at every switch. A 69-bit scoreboard marks a column at its pass-1 read and clears the mark at the pass-2 write of the same layer, and a pass-1 read of a marked column waits. Marking only between the pass-2 read and the write is not enough: the weight-12 column is in every layer, and pass 1 of the next layer could read it after the current layer's pass-1 read but before its pass-2 read, in the wrong rotation and without the update. The schedule ROM orders pass 1 to read first the columns that the previous layer does not write, and pass 2 to write first the columns that the next layer reads, in the order it reads them. With these orders pass 1 never waits on the scoreboard.

``scripts/gen_schedule.py`` makes the orders and the ROM from ``model/code.py``, runs the controller cycle by cycle under the same rules as the RTL and checks the result: one posterior access a cycle, at most one access a cycle on each check-state macro, a loading cycle at least every 31 cycles while the decoder is busy, the lane hand-over at every switch, and that every read of a column, in pass 1, pass 2 or extraction, sees the write of the layer before it in layer order. It writes the figures below into ``ldpc_schedule_pkg``, counted in edges after the edge that samples ``decode_start``.

====================================================== ================ ================
Figure                                                 ``LANES`` = 128  ``LANES`` = 64
====================================================== ================ ================
Block slots, 1,100 in each pass                        3,300            4,400
Loading cycles between slots                           135              in every slot
Layer switches, lane drain and state rows              763              872
Last posterior write, ``DECODE_CYCLES``                4,198            5,272
First decoded row, ``FIRST_BITS_ROW_CYCLES``           4,205            5,279
Last decoded row, ``LAST_BITS_ROW_CYCLES``             4,432            5,506
First and last held sample                             4,207 and 4,743  5,283 and 5,819
Decoder idle, ``BUSY_CYCLES``                          4,744            5,820
Pass-1 slots lost to the scoreboard                    0                0
====================================================== ================ ================

After the last write the extractor reads the sign plane of one column every four cycles, so three port cycles in four stay free for loading. It writes row 4 *c* + *q* of ``D`` five edges after the read of column *c* plus *q*, and hands the held samples to the estimator one every four cycles. A column waiting in the write buffer is written in any posterior port cycle that the decode and the extraction leave free, and at once while the decoder is idle.

Controls that fan out across the lanes or a row of macro pins are registered in copies. No copy drives more than 23 loads, counted through buffers and inverters, because the scan chain adds the next flop's scan input and the limit is 24. A 2:1 multiplexer takes its select in both polarities and counts twice, so every shift bit of a rotator level has 24 copies of at most 11 multiplexers each, and the write-data selects of the posterior and check-state macros are copied the same way. The lane-cycle window is one-hot from its counter on. Each lane group keeps its own copies of the window, the edge index, the first-block flag and the state-plane selects. A window bit selects 14 state bits and a sign in stage 2, so every lane has its own copy of the window (a pass-2 lane one for each state), and every pass-1 lane its own first-block registers at stage 3. Every copy is a scalar or packed variable of its own generate block or module with a keep attribute, because synthesis merges registers with equal inputs and drops the attribute from unpacked arrays. The controller holds a block's shift, edge index and first-block flag until its next block, so the rotators and the lane-cycle registers take them without an enable. The schedule ROM address in the controller and the extractor's held-bit columns are not copied in the RTL, and the cloning stage after placement splits them.

Each codeword makes these accesses:

========== ============================================ ==========================================
Macro      Reads                                        Writes
========== ============================================ ==========================================
P0 to P4   2,200 (pass 1 and pass 2)                    1,100 (pass 2) and 69 channel columns
P5         2,200 and 69 for extraction                  1,100 and 69 channel columns
C0         828 sign rows (iterations 2 to 4), 252 state 414 sign rows and 252 state rows
           rows                                         (iterations 1 to 3)
C1         822 sign rows, 252 state rows                411 sign rows, 252 state rows
========== ============================================ ==========================================

Estimator
---------

Held samples are the samples with transmitted index 128 *k*, *k* = 0 to 134. Each held sample *y* is binned by its context *e* = 4 *l* + 2 *b* + *r*, where *b* is its decoded bit and *l* and *r* are the decoded bits of transmitted samples *j* - 1 and *j* + 1 (0 beyond the ends of the codeword). The bin is (*y* + 128) >> 1. Histogram bins are 16 bits and saturate at 65,535. Bin *b* of context *e* is kept in row 32 *e* + floor(*b* / 4) of ``H``, in bits 16 (*b* mod 4) + 15 to 16 (*b* mod 4).

At the end of a window, each context is swept. With ``w = 4*b - 255`` (twice the centre of bin *b*)::

    N = sum(h[b]);  S = sum(h[b] * w);  Q = sum(h[b] * w * w)

and then, with ``>>`` an arithmetic shift (floor) and ``recip``, ``lg`` as defined below::

    if N == 0: mean and variance keep their previous values
    E, R  = recip(N)
    mean  = clamp16((S * R + 2**(8+E)) >> (9+E))              (sample units, 8 fraction bits)
    a     = (Q * R) >> (10+E)                                  (Q/N, 6 fraction bits)
    s     = (S * R) >> (13+E)                                  (S/N, 3 fraction bits)
    var   = min(max((a - s*s) >> 4, 1), 65535)                 (sample units squared, 4 fraction bits)

``recip(x)`` for x >= 1 takes E = floor(log2 x), normalizes x to the 9-bit mantissa M (``x >> (E-8)`` for E >= 8, else ``x << (8-E)``, so 256 <= M <= 511) and returns E and ``RECIP[M-256] = (2**24 + M//2) // M``. ``lg(x) = 256*E + LOG[M-256]`` with ``LOG[i] = round(256 * log2((256+i)/256))``. These are the reciprocal table and the log table, 256 entries each.

The coefficients of mapper context *c* = 2 *l* + *r* come from the levels *e0* = 4 *l* + *r* and *e1* = 4 *l* + 2 + *r*, with K = ``LLR_SCALE`` (12 fraction bits)::

    iv(v)  = R << (12-E) if E <= 12 else R >> (E-12)    where E, R = recip(v)    (1/v, 24 fraction bits)
    p0 = (m0 * iv(v0)) >> 16;  p1 = (m1 * iv(v1)) >> 16                          (m/v, 16 fraction bits)
    A  = clamp16((K * (iv(v1) - iv(v0))) >> 17)
    B  = clamp16((K * (p0 - p1)) >> 16)
    C  = clamp16(((K * (m1*p1 - m0*p0)) >> 29) + ((K * (lg(v1) - lg(v0)) * 45426) >> 29))

45,426 is ln 2 with 16 fraction bits. ``clamp16`` clamps to -32,768 to 32,767. Each expression is evaluated exactly as written, in unbounded integers, and the RTL sizes its datapath so that nothing overflows.

After reset every context with *b* = 0 has the mean -32.0 and every context with *b* = 1 the mean 32.0, and all have the variance 128.0. These levels give exactly the reset coefficients A = 0, B = -512, C = 0 at the reset ``LLR_SCALE``. K is the ``LLR_SCALE`` in force when the window's last beat is captured.

The estimator keeps each held sample as its 7-bit bin in a store of two slots, one for the codeword being received and one for the codeword being decoded. The decoded bits from the extractor go into a 135-entry buffer, and a sample is binned as soon as its bits are in, one sample every four cycles: the read of its row, two cycles for the data, and the write of the row with one bin incremented.

The sweep reads and clears the 32 rows of one context from bin 127 down, one row every four cycles, and keeps three running sums over the bins: P, the count so far, M1, the sum of P, and M2, the sum of M1. Since M1 = sum(h[b] * (b+1)) and M2 = sum(h[b] * (b+1) * (b+2) / 2), the derivation gets N = P, S = 4 M1 - 259 N and Q = 32 M2 - 2088 M1 + 67081 N, and the sweep needs no multiplier. A context takes 135 cycles, and the derivation computes its level while the next context is swept.

The derivation evaluates the formulas above on one sequential radix-4 Booth multiplier with a 48-bit wide operand, an 18-bit short operand and an addend, nine cycles a product, followed by a shift stage and a rounding and clamping stage. A level takes about 120 cycles and the coefficients of one mapper context about 195. The means are therefore ready about 1,210 cycles after the extractor's last held bit and the set about 780 cycles later. At 64 lanes that puts the means about 7,050 cycles after the window's last beat, within the 9,000 that the interface states.

SRAM enables
------------

Every SRAM wrapper drives its macro's chip enable with the OR of the wrapper's read and write enables, and holds it low while ``scan_en`` is 1. A macro is therefore enabled in exactly the cycles in which it is read or written, and never while it is idle. The schedule fixes the accesses of each decoded codeword, and with them the enabled cycles:

========== ======= ==========================================================================================
Macro      Enabled Accesses
========== ======= ==========================================================================================
P0 to P4   3,300   the reads and writes of the decode listed under "Decoder schedule", between edge 2 and
                   ``DECODE_CYCLES`` after the edge that samples ``decode_start``
P5         3,369   the same, and then the 69 sign reads of the extraction, one every four cycles
C0         1,746   1,080 reads and 666 writes of sign and state rows, within the decode
C1         1,737   1,074 reads and 663 writes, as for C0
H          270     a read and a write for each of the 135 held samples, one sample every four cycles
D          456     228 rows written by the extractor, and 228 read by the output scheduler, one every eight bytes
========== ======= ==========================================================================================

Three more kinds of access depend on the traffic rather than on the decode. The six posterior macros are enabled once for every channel column written into the loading rows, which is 69 times for each codeword received whole, and a dropped codeword adds the columns that were written before its drop. H is enabled for 512 cycles in the sweep at the end of each window (256 rows, each read and cleared), and for 256 cycles while it clears after a reset. We measured these counts on every bench run at 64 lanes, and those of the table, the sweep and the clearing also on every run at 128 lanes, where they are the same.

The bench checks these rules in every run of ``tests/run_bench.sh``. A checker bound into the slice (``tb/ldpc_sram_enable_check.sv``) fails the run at the first cycle in which a macro is enabled with neither a read nor a write, or is read or written without its enable, and at every decode whose count differs from the table. In a posterior macro it counts only the rows of the codeword in decode, because the loading writes go to the other rows. A reset discards the counts in progress. Sign-off's bench may not reach inside the design, so the checker runs only in ``tests/run_bench.sh``, which CI runs beside the tests.

Clocking, reset and test
------------------------

There is one clock, ``clk``, rising edge only, at 888 ps. The setup margin is taken at SS (0.63 V, 100 C) with 5% OCV on cells and nets, 10% on the SRAMs' typical-only views and 27 ps of setup uncertainty. Hold is met at FF with 10 ps of uncertainty. The SRAMs give read data about 240 ps after the clock at SS with the derate, so every read is registered in the SRAM wrapper before any logic uses it.

The reset is synchronous. ``rst_n`` goes through its port register, a root register and a unit register, and each unit spreads it over its own leaves of at most 24 loads. The decoder has one unit register for each branch of 16 leaves (four at 64 lanes, six at 128), so its leaves are as deep as every other unit's. All of them carry a keep attribute, so synthesis does not merge them. Registers that only carry qualified data have no reset.

Clock gates are ASAP7 ICG cells behind ``ldpc_clock_gate``. Their test enable is ``scan_en``, and each gate's enable is forced on while its unit is in reset, so that no stale valid stage survives a reset. Port registers are on the ungated clock.

The clock tree is built after placement and cloning. A clock gate whose registers do not fit in a 40 um square is first split into one copy per group that does, on the same enable and placed at the group's centre, so that no gated branch strings long leaves across the die. Each gate is then sized by the registers behind it (ICGx2 to ICGx5), because the tree builder adds no buffer below a gate with a few dozen registers. The SRAM clock pins are taken off the tree while it is built and then each is driven by a copy of the nearest leaf buffer of the ungated register tree, placed at the macro and fed from the input of that leaf's driver, so that the buffers on the long wire to the macro take the place of the level it skips. On run p5 that put the SRAMs 56.8 ps before to 20.7 ps after the register mean at SS; fed from the leaf's own input (run p4) they were 2.0 to 56.6 ps after it, which cost hold at their write data. Clock wire delay is estimated on M5, where the trunks run. With split gates the register insertion delay spans about 490 to 585 ps at SS and 300 to 360 ps at FF (run p3), against 530 to 690 ps at SS on the first tree with whole gates.

Every flop is a muxed scan flop (SDFHx1) after the scan stage, stitched into 16 chains by placement. Once the tree is built, the chains are stitched again in the order in which a walk of the tree meets the registers, so that neighbours in a chain share a leaf or a branch close above it and their scan paths need few hold buffers. The SRAM wrappers hold the macros' chip enable low while ``scan_en`` is 1. The flow's SDC leaves ``scan_en`` free, so that the shift paths through the clock gates are timed and repaired. Hold is repaired after the tree, after global route and in the ECO stage by one hold patch (``flow/steps.tcl``): on each failing end's worst hold path it puts a delay cell in front of the first load with 60 ps of setup slack at SS and grows it only while its output keeps 20 ps. Until run p6 the repair and global-route stages used the tool's hold repair, which put delay cells of up to 178 ps at SS on the long write paths into the SRAMs (runs p5 and p6). The sign-off modes hold it by case analysis, 0 in ``func`` and 1 in ``shift`` (5.0 ns).

The ``scan_en`` tree is built in the tree stage, after the clock gates have been copied, so that every load is in place. Its loads (the scan flops, the clock gates and their copies) are grouped by location, at most 24 within 30 um under a BUFx4f, and those buffers again, at most 12 within 80 um and then within 240 um under BUFx12f, up to the port's input buffer. Until run p8 the tree was whatever repair made at placement, and the gate copies hung on the branch of their original, up to 271 um away.

Area
----

The area follows from the registers. The lane groups hold the compressed state of all 256 checks for the two layers in flight, old and new, which is 4 x 256 x 14 = 14,336 flops whatever the lane count. The rotators add 12 planes of two registered stages, the read and write rows of the SRAM wrappers and the write buffer about 6,000 more, and the estimator about 3,500. Synthesis at 64 lanes gives 40,108 flops in 224,864 cells and 27,975 um2 of cell area, with 23,748 um2 of SRAMs (commit 07f068c, run p2 in ``runs/``). The register copies that keep every control fanout within 24 loads account for 5,099 of the flops. At 50% starting utilization the core is then about 103,500 um2 and the die 399.33 x 266.22 um. This is more than twice the first estimate, which counted about 19,000 flops. The specification's planned size is 428,000 cells, and sign-off's size check counted 204,230 on the synthesized netlist of commit 1915937.

Floorplan
---------

The die is fixed at 396.90 x 264.60 um (105,020 um2), with a core margin of eight rows. This is the block's hand-off outline, frozen with the RTL of 37f33b4, and the floorplan stage takes it as numbers. It was sized as a 3:2 rectangle whose core holds that RTL's synthesized cells and the SRAMs at 50% utilization, which is how the floorplan stage derived the outline from each netlist until then (run p2 at 64 lanes gave 399.33 x 266.22 um).

The data flow sets the placement. The six posterior SRAMs run along the north edge as three mirrored pairs, MY and R0, with the pins of each pair facing a shared channel of about 30 um. Each channel carries the pair's 1,046 signals south and holds the planes' read registers, rotators and the hold buffers that the SRAM inputs need. The lane array lies directly under the posterior row, in 16 fenced lane groups from west to east, each holding its registers and the logic that feeds only that group. The band ends 8.5 um above the monitor keep-out, so the keep-out neither splits the lanes nor separates them from the posterior row. C0 and C1 are stacked on the east edge at the end of the posterior row, C1 mirrored so that both read ports meet the lane band. D sits in the south-east corner beside the ``dec_*`` pins, and H in the south-west corner with the estimator, below the ``smp_*`` and ``tgt_*`` pins.

The monitor keep-out is a 15 um square centred at 0.4 W and H/3. It is a placement blockage with routing obstructions on M1 to M4, and the rows are cut around it so that no rail or tap cell enters it.

Signals route on M2 to M7 and clocks on M4 to M7. Global routing keeps 40% of M2's tracks and 30% of M3's in reserve, 15% of M4's and 10% of M5 to M7's (15% until run p6's first global route ended with one track of overflow in each of four gcells on M3, M5 and M6). Global routing is resistance-aware for the 10% of nets with the worst functional setup slack, which it keeps on the low-resistance upper layers where congestion allows: on run p7 setup repair at global route then started from -25.6 ps and met setup, where without it the write-data paths into the posterior SRAMs started from -275.3 ps and ended at -167.2 ps. With it run p5's global route ended with no overflow and the first pass of detailed routing left 77,069 violations, against 87,256 on run p3 with 25% on M2 and M3 (the two runs also differ in their trees and repairs). Detailed routing has no keep-outs of its own. The V1 blockages that run p7 routed with (a 15 nm margin around the grid's V1 arrays, against the deck's V1.S.3 rule of 30 nm corner to corner between V1 cuts without a 5 nm M2 end-cap) left 4,068 V1 cut-spacing violations in its third iteration, so the rule is met in the power grid instead (below). After detailed routing, an ECO stage times the routed database on extracted parasitics, repairs slew and setup by sizing and buffering, puts delay cells on the remaining hold paths only where setup at SS keeps 20 ps, and routes again only the nets whose pins changed and the nets on the pins of changed cells. It has not yet finished on a routed database (run p5 went to sign-off as routed, with ``make finish ECO=0``).

Pins are on M4 on the west and east edges and on M5 on the south edge. On the west edge the clock sits at mid-height and the sample stream, reset and level targets run from the lane band down to the histogram macro. The decoded stream is on the east edge just north of D. The 16 scan-in and scan-out pairs are spread along the south edge, one pair under each sixteenth of the width, with ``scan_en`` in the middle.

The power grid has M1 rails with M2 rails over them, joined by V1 cuts every 0.216 um, M5 straps of 0.12 um at a pitch of 10.8 um, M6 straps of 0.288 um at 5.4 um, and M7 straps of 0.544 um at 10.8 um that are the block's ``VDD`` and ``VSS`` pins. The stack down to the rails starts on M2 under each M5 strap. The SRAMs' M4 supply bars are joined by the M5 straps that cross them. The static IR analysis feeds each rail only where the chip's M8 straps, at a pitch of 20 um, cross the M7 pins.

We put M2 rails in because of the deck's V1.S.3 rule. Until run p7 the grid stacked M1 to M5 directly, with three-cut V1 arrays whose M2 pads ended 2 nm past the cuts, and the router, which knows only the 18 nm V1 spacing of the technology LEF, put signal cuts 27 nm from their corners (259 markers on run p5). With an M2 rail of its own net over every rail cut, the router keeps signal M2 and so signal V1 away from the rails by M2 spacing. The wider M5 pitch halves the stacks that block M3 and M4 tracks. On run p7's placed database, OpenROAD's analyze_power_grid at SS (default sources and activity, a comparison only) read 2.71% on ``VDD`` and 2.62% on ``VSS`` for the old grid and 1.91% and 1.84% for this one (``scripts/grid_ir_trial.tcl``). Sign-off's ir check, fed only at the chip's M8 crossings, read 2.23% on ``VDD`` for this grid on run p8, against 1.91% for the old grid on run p5, so the wider M5 pitch costs drop there, still inside the 3% limit.

Fixed latency
-------------

Nothing in the decode depends on traffic. The decode of a codeword starts a fixed number of cycles after its last beat is captured, runs a fixed schedule with its loading slots reserved whether used or not, and its first byte leaves ``LATENCY`` cycles after that capture.

If the last beat is captured at edge *T*, the decoder samples ``decode_start`` at edge *T* + 100. By then every column of the codeword is in the posterior memory: the last beat reaches the write buffer at *T* + 4 and is written at *T* + 5, its column is complete one edge later, and at most three columns still wait (the last full column, the last transmitted column and the all-zero column 68). Each waits at most 31 edges for a loading cycle while the decoder is busy, which gives *T* + 99 in the worst case. In practice the previous decode has ended and the columns go at once. An assertion in the write buffer checks that nothing is left at the decode start.

The extractor writes the last row of ``D`` at ``LAST_BITS_ROW_CYCLES`` after the edge that samples ``decode_start``. The output scheduler reads row 0 two edges after that, one edge later than needed so that the first read cannot meet the last write if that write is counted one edge late, and the first byte is loaded into the ``dec_*`` port registers two edges after the read:

=========================== ================ ================
Figure                      ``LANES`` = 128  ``LANES`` = 64
=========================== ================ ================
``decode_start`` sampled    *T* + 100        *T* + 100
Last row of ``D`` written   *T* + 4,532      *T* + 5,606
``LATENCY``                 4,536            5,610
=========================== ================ ================

``LATENCY`` = 100 + ``LAST_BITS_ROW_CYCLES`` + 4, a localparam of ``ldpc_output``. It is below 6,000, so one codeword's output is always scheduled before the next codeword ends, and the 1,824 bytes end before the next codeword's output starts.
