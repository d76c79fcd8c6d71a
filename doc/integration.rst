Integration notes
=================

``ldpc_slice`` is delivered as a hard block: GDS, a LEF abstract, Liberty views at the SS, TT and FF corners (``ldpc_slice_slow.lib``, ``ldpc_slice_typical.lib`` and ``ldpc_slice_fast.lib``), the final netlist, DEF, SPEF, the clone list, the scan chain list and the SDC of each mode. ``make handoff`` writes them to ``build/handoff/`` with ``manifest.txt``, which gives each file's sha256, the commit and state of the checkout, and the flow build that the files came from. One SPEF serves all three corners, because the kit has a single set of extraction rules. The receive path instantiates sixteen copies, one per slice of the 49.7664 Gb/s stream. Ports, packets and registers are specified in "Interface of ldpc_slice", and these notes give what the chip needs around them.

The block is not signed off. Run p16 is the latest layout on the fixed outline and the present power grid: the RTL of commit bea4291, routed with no violation, taken through the ECO, touch-up and repair-route stages and finished. A whole sign-off run on it ended SIGNOFF OPEN, with every check passed but the comparison of the netlist with the RTL. The checks quoted below are from run p16 unless they name another run. What is still open is listed under "Status".

Physical
--------

The block is 396.90 um wide and 264.60 um tall (105,020 um2), a fixed outline with a core margin of 2.16 um (eight rows) on every side. Signals use M1 to M7 only, and M8 and M9 are free for the chip's power grid. Run p5's finished layout has the earlier outline of 399.33 x 266.22 um, and every layout from run p7 on has the fixed one.

The LEF abstract is written with ``-bloat_occupied_layers``, so every layer from M1 to M7 is one obstruction over the whole block and the chip can route over it only on M8 and M9.

Pins
~~~~

Pins on the west and east edges are on M4 (0.192 x 0.024 um), and pins on the south edge are on M5 (0.024 x 0.192 um). Each bus keeps its bit order. The positions below are the ones that ``flow/floorplan.tcl`` computes for the fixed outline, with y counted from the south edge and x from the west edge. The LEF of the hand-off is the reference.

====== ===== ================================================================================= ==========================================================
Edge   Layer Pins, in order                                                                    Position
====== ===== ================================================================================= ==========================================================
West   M4    ``clk``                                                                           y = 132.288 um, mid-height
West   M4    ``smp_valid``, ``smp_kind``, ``smp_last``, ``smp_data[0]`` to ``smp_data[63]``,   89 pins from north to south, at a pitch of 0.528 um from
             ``smp_ready``, ``rst_n``, ``tgt_valid``, ``tgt_index[0]`` to ``tgt_index[2]``,    y = 95.664 um down to 49.200 um, between the lane band and
             ``tgt_mean[0]`` to ``tgt_mean[15]``                                               the histogram SRAM
East   M4    ``dec_valid``, ``dec_kind``, ``dec_last``, ``dec_data[0]`` to ``dec_data[7]``     11 pins from south to north, at a pitch of 0.384 um from
                                                                                               y = 46.176 um up to 50.016 um, just north of the
                                                                                               decoded-bit SRAM
South  M5    ``scan_in[i]`` and ``scan_out[i]`` for chains 0 to 15, west to east               one pair at the foot of each chain's column, 0.96 um
                                                                                               apart, pairs at least 2 um apart, placed by the scan stage
South  M5    ``scan_en``                                                                       x = 198.450 um, the middle of the edge
====== ===== ================================================================================= ==========================================================

The scan pins follow the chains, so their x positions come from each layout's placement and are read from its LEF.

Monitor keep-out
~~~~~~~~~~~~~~~~

A 15 x 15 um keep-out for the chip's process and thermal monitor is centred 40% of the width in from the west edge and a third of the height up from the south edge. For the fixed outline its centre is at (158.76, 88.20) um, and it spans x = 151.26 to 166.26 um and y = 80.70 to 95.70 um. It holds no cells, tap cells or rails, and the block's routing is obstructed on M1 to M4 over it, so the monitor can use M1 to M4 inside the square. M5 to M7 are not free over it, because the block's M5, M6 and M7 supply straps cross the square and its signal routes may too. The abstract does not show the keep-out as a hole (see above), so the chip places the monitor by these coordinates. No track above M4 is reserved for the monitor's connections to the rest of the chip, so their route has to be agreed with us.

Power
-----

Grid
~~~~

The grid is built by ``flow/pdn.tcl``:

===== ================================================================ ==========================================================
Layer Shapes                                                           Connection
===== ================================================================ ==========================================================
M1    rails on every row, 0.018 um                                     the cells' supply pins
M2    rails over the M1 rails, 0.018 um                                V1 cuts every 0.216 um to M1, stacks up to M5
M5    straps of 0.12 um, pitch 10.8 um                                 to M2 under each strap, and to the SRAMs' M4 supply bars
M6    straps of 0.288 um, pitch 5.4 um                                 to M5 and M7
M7    straps of 0.544 um, pitch 10.8 um, the full height of the block  the block's ``VDD`` and ``VSS`` pins
===== ================================================================ ==========================================================

We put in the M2 rails and the 10.8 um M5 pitch after run p7 (commit a3bc04a), to keep signal V1 cuts off the grid's via arrays. On run p8, routed on this grid, sign-off's drc check found no V1.S.3 marker, where run p5 on the earlier grid of M1 rails and M5 straps at 5.4 um had 259.

Supply pins and feed points
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``VDD`` and ``VSS`` are block pins on the M7 straps, 37 straps of each net. ``VSS`` straps are centred at x = 4.160 + 10.8 *k* um and ``VDD`` straps at x = 5.248 + 10.8 *k* um, for *k* = 0 to 36. The chip connects them from its M8 straps. The IR analysis feeds each net only where the chip's M8 straps cross its M7 pins, with the M8 straps running east to west at a pitch of 20 um and the first 10 um above the block's south edge. That gives 481 feed points on each net, at y = 10, 30, ... 250 um (``scripts/power_sources`` writes them into ``signoff/ldpc_slice.sources.toml``). If the chip's M8 straps lie elsewhere or further apart, the block's drop must be analysed again with the chip's points.

The specification's limit is a static drop of 3% of the supply on each rail, counting 2.5 mW for each 256 x 256 SRAM and 0.8 mW for each 256 x 64 SRAM. Sign-off's ir check on run p16 read 1.64% (11.5 mV) on ``VDD`` and 1.45% (10.1 mV) on ``VSS`` at those feed points (run p15 on the same grid: 1.81% and 1.68%; run p5's earlier grid: 1.91% and 1.88%). It is an estimate because the SRAMs count only at the specification's figures. The drop of the chip's own grid adds to the block's, so the chip must budget its grid against what is left of its supply tolerance.

Power at the workload
~~~~~~~~~~~~~~~~~~~~~

The last sign-off power figure is 139.3 mW at TT, from sign-off's power check in the whole run on run p16: internal 82.7 mW, switching 33.4 mW, leakage 1.6 mW, of which the clock takes 28.5 mW and the ten SRAMs 53.8 mW. It simulated the bench's sustained run ``workload`` on the final netlist at 888 ps (24.7 us). That run sends four codewords back to back at the throttle's rate of one every 6,000 cycles, with an estimator window at each. The simulation has no cell delays, so glitches are not counted, and the activity is taken over the whole run at the typical corner with extracted parasitics. The SRAMs count only at their Liberty figures and the specification's figures above, so the figure is an estimate. The whole run includes reset, the loading of the first codeword and the drain after the last, so it may lie somewhat below the steady state; a window over the steady state alone has not been measured. Run p15 read 141.6 mW and run p5's second whole sign-off run 143.2 mW in the same way.

Clock and port budgets
----------------------

``clk`` is the only functional clock, at 888 ps, with 27 ps of setup uncertainty and 10 ps of hold uncertainty in the block's SDC. Setup is timed at SS (0.63 V, 100 C) with 5% OCV, and hold at FF as well. The shift mode runs the same clock at 5.0 ns.

Every port register is on the ungated clock, and port budgets count from the mean clock arrival at the block's registers, not from the ``clk`` pin. The chip must therefore balance its clock to the distributor, the framer and the FFE against the block's insertion delay. We measured that delay with ``scripts/report_clock_tree`` on run p16's final database, with its final SPEF:

======== ============================== =========== ===========
Corner   Registers, earliest to latest  Mean        Skew
======== ============================== =========== ===========
SS       492.2 to 583.1 ps              539.6 ps    90.9 ps
TT       370.6 to 442.0 ps              406.0 ps    71.4 ps
FF       300.7 to 361.9 ps              330.3 ps    61.2 ps
======== ============================== =========== ===========

The tree stage has balanced the branches to a common latency since run p9, which put about 150 ps at SS onto run p8's insertion delay (332.2 to 422.7 ps). The SRAM clock pins arrive from 33.1 ps before to 15.1 ps after the register mean at SS. On run p16 sign-off's clocks check found the same means and the 157 port registers within 28.5 ps (SS), 25.2 ps (TT) and 22.7 ps (FF) of them, against its bound of 44.4 ps. The final figures come with the Liberty views of the signed-off layout.

Budgets in the functional mode, all counted from that mean:

======================================================== ================= ================= ===============================
Ports                                                    Input delay       Output delay      Driver or load
                                                         (max / min)       (max / min)
======================================================== ================= ================= ===============================
``smp_valid``, ``smp_kind``, ``smp_last``, ``smp_data``  360 / 0 ps                          driven by ``BUFx4_ASAP7_75t_L``
``smp_ready``                                                              360 / 0 ps        4 fF
``dec_*``                                                                  400 / 0 ps        8 fF
``tgt_*``                                                                  490 / 0 ps        20 fF
``rst_n``                                                200 / 0 ps                          driven by ``BUFx4_ASAP7_75t_L``
``scan_en``, ``scan_in``                                 200 / 0 ps                          driven by ``BUFx4_ASAP7_75t_L``
``scan_out``                                                               200 / 0 ps        4 fF
======================================================== ================= ================= ===============================

An input delay is the part of the cycle that the chip may use before the pin, and an output delay is the part that the chip needs after it. For example, at SS on run p16 a sample must reach the ``smp_*`` pins within 539.6 + 360 = 899.6 ps of the edge at ``clk``. A minimum of 0 means that the chip's data must not change before the clock reaches the block's registers. ``clk`` is also driven by ``BUFx4_ASAP7_75t_L``. In the shift mode every port has 1,000 ps, a fifth of the period, with the same drivers and loads.

``flow/constraints/ldpc_slice.sdc`` takes the mean arrival from the sign-off command's ``/opt/signoff/sdc.tcl`` (``at_mean_arrival``). A chip flow without that file must replace it by a clock latency of the mean above.

The Liberty views are written by ``write_timing_model`` from the final database, in one session for each corner, with the block's SDC less its driving cells, so the chip's own drivers count at every input and at ``clk``. Note that a view carries no derates, and that each output has one clock-to-output delay, the latest. A hold check at a block output therefore reads higher on the view than on the flat layout, by the spread between the output's earliest and latest path, so the chip must allow for it at the outputs that it times for hold. ``make check-views`` holds the LEF to the GDS and the netlist, and each view's port arcs to the port slacks of the database timed in the same way.

Traffic rules
-------------

These rules come from "Interface of ldpc_slice", which gives them in full.

The sample stream is valid/ready. ``smp_ready`` is registered, so the distributor sees it one cycle ahead of the edge that uses it, and a beat offered while it is 0 must be held. A codeword is exactly 2,160 sample beats with ``smp_last`` on the last, and a codeword of any other length is dropped and counted in ``DROPPED`` of the ``STATUS`` register.

The slice throttles the stream. When the last beat of a decoded codeword is captured at edge *T*, ``smp_ready`` is 0 from *T* + 1 to *T* + 3,840, so the next codeword's first beat is captured at *T* + 3,841 or later and last beats are at least 6,000 edges apart. The distributor must be able to hold a beat, control packets included, for that long. A distributor that leaves a gap before a codeword's last beat may also see that beat held for one cycle.

The distributor may send at most 8 status reads between the last beats of two consecutive decoded codewords, and 8 after reset before the first (a dropped codeword's ``smp_last`` does not count). Each read is answered by a five-byte reply on ``dec_*`` with ``dec_kind`` = 1, sent only in a gap of the decoded stream. A read that finds the 16-entry reply queue full is dropped and counted in ``REPLY_LOST``, and the queue never lowers ``smp_ready``.

The decoded stream has no ready, and the framer must accept a byte in every cycle that ``dec_valid`` is 1. A codeword leaves as 1,824 consecutive bytes with ``dec_last`` on the last. Its first byte follows its last input beat after the fixed ``LATENCY`` of the plan ("Fixed latency"), 5,610 cycles at the delivered 64 lanes, the same for every codeword. The level targets have no ready either. At the end of each estimator window the FFE receives eight single-cycle pulses of ``tgt_valid`` on consecutive edges.

Reset
-----

``rst_n`` is synchronous and active low, and it is timed like the other inputs (200 ps), so the chip must drive both its assertion and its release from a register on ``clk``. Let the first 0 be captured at edge *R* and the first 1 after it at edge *E*:

================================ =========================================================================
Edge                             At the ports
================================ =========================================================================
*R* + 1                          ``smp_ready`` goes to 0. A beat captured at this edge is discarded.
*R* + 4                          Every register with a reset is in its reset state, and ``dec_valid`` and
                                 ``tgt_valid`` are 0 until new output is due.
*E* + 3                          ``smp_ready`` goes to 1, so the first beat can be captured at *E* + 4.
================================ =========================================================================

A reset discards the codeword being received, the decode, the output in progress and the queued replies. A codeword or reply on ``dec_*`` is cut off without ``dec_last``, so the framer must drop a codeword that ends that way.

Scan
----

Every flop is a muxed scan flop, stitched into 16 chains in the layout. The chains exist only in the netlist, since in the RTL ``scan_in`` is unused and ``scan_out`` is tied to 0. ``scan_chains.txt`` of the hand-off is traced from the final netlist by ``scripts/scan_chains.py`` and lists each chain's flops in shift order, with its count of inverters and whether it is inverting. On run p16's final netlist the chains hold 41,175 scan flops, 2,573 or 2,574 to a chain, and ``scripts/scan_shift_sim`` shifted a pattern through all 16 intact.

The scan flops of ASAP7 have only an inverting output, so a chain inverts once at every flop, and a bit leaves ``scan_out`` inverted when its chain holds an odd number of flops and inverters. ``scripts/scan_shift_sim`` traces each chain of a netlist in the same way, reports it as inverting or upright and checks the shift against that. The pattern tool takes each chain's inversion from ``scan_chains.txt``.

``scan_en`` selects shift. It must be held at 0 in functional operation, and the sign-off modes hold it by case analysis (0 in ``func``, 1 in ``shift`` at 200 MHz). While it is 1 every clock gate is open and every SRAM's chip enable is held low, so the SRAMs are neither read nor written during shift. A change of ``scan_en`` is timed in neither sign-off mode. Its tree to about 40,000 scan flops does not settle within 888 ps (run p7's stage report, which times it at that period, misses by 518.6 ps on paths from ``scan_en`` to clock gates), so a capture cycle at the functional period is not supported. The margin at the shift period has not been measured.

On run p16 every port meets setup and hold at every corner in both modes, the closest being hold from ``scan_in[9]``, with 2.3 ps of slack at FF. Earlier layouts missed hold at a scan input (run p14: ``scan_in[13]``, 5.5 ps at FF; run p5: ``scan_in[5]``, 12.0 ps at SS).

Status
------

The block is not signed off. The whole sign-off run on run p16 passed 27 checks, among them slack (setup +13.1 ps at SS, hold +2.3 ps at FF), electrical, clocks, routing, drc, lvs, equiv, gatesim and ir, and left the rtl check open. The project's own checks pass on that layout. Its views (``make handoff``) are those of this layout, which is not signed off. Each item still open, and what it means for the chip:

================================ ==========================================================================================
Item                             What it means for the chip
================================ ==========================================================================================
``ldpc_slice:rtl:registers``     Sign-off's comparison of the final netlist with the RTL does not close on the registers.
                                 532 write-buffer, rotator and ``hold_llr`` bits fail before cloning, since synthesis
                                 re-encodes the registers that their next state reads, and the check loses the partners
                                 of the cloned registers after it. The final netlist is proven equal to the synthesized one
                                 and passes the bench, so the netlist, not the RTL, is the model for gate-level work.
``ldpc_slice:rtl:macros``        The same check fails 1,596 SRAM inputs once registers are cloned, a fault of the check.
                                 Equivalence of the final and synthesized netlists covers them.
================================ ==========================================================================================
