Integration notes
=================

``ldpc_slice`` is delivered as a hard block: GDS, a LEF abstract, Liberty views at the SS, TT and FF corners, the final netlist, SPEF and the SDC of each mode. ``make handoff`` writes them to ``build/handoff/``. The receive path instantiates sixteen copies, one per slice of the 49.7664 Gb/s stream.

Physical
--------

The block is 396.90 um wide and 264.60 um tall (105,020 um2), a fixed outline with a core margin of 2.16 um on every side. Signals use M1 to M7 only. M8 and M9 are free for the chip's power grid.

============= ======================================================================================
Edge          Pins
============= ======================================================================================
West          ``clk`` (middle), ``rst_n``, ``smp_*``, ``tgt_*``
East          ``dec_*``
South         ``scan_en``, ``scan_in``, ``scan_out``
============= ======================================================================================

A 15 x 15 um keep-out for the chip's process and thermal monitor is centred 40% of the width in from the west edge and a third of the height up from the south edge. It holds no cells, and M1 to M4 are blocked over it. The monitor's own wiring must reach it on M5 or above.

Power
-----

``VDD`` and ``VSS`` are block pins on the M7 straps. The chip connects them from its M8 straps, which the IR analysis assumes at a pitch of 20 um, the first 10 um above the block's south edge, crossing every M7 strap. The block's static drop is held to 3% of the supply on each rail with those feed points, counting 2.5 mW for each 256 x 256 SRAM and 0.8 mW for each 256 x 64 SRAM. The drop of the chip's own grid adds to it, so the chip must budget its grid against what is left of its supply tolerance.

Clock, reset and test
---------------------

``clk`` is the only functional clock, at 888 ps. Every port register is on the ungated clock, and port budgets count from the mean clock arrival at those registers. The block's insertion delay at each corner is in its Liberty views.

``rst_n`` is synchronous and active low, with an input budget of 200 ps. The reset sequence and the behaviour of ``smp_ready`` around it are in the interface specification, "Interface of ldpc_slice".

Scan uses 16 chains of muxed scan flops. ``scan_en`` selects shift; it must be 0 in functional operation and is held by case analysis in the sign-off modes. The chain order is in ``scan_chains.txt`` of the hand-off. The scan flops of ASAP7 have only an inverting output, so a chain inverts at every flop, and a pattern must be prepared with that in mind.

Traffic rules
-------------

The distributor may send at most 8 status reads between two consecutive ``smp_last`` beats. The slice holds the first beat of a codeword for 3,841 cycles after the previous codeword's last beat, so the distributor must be able to hold a beat. The decoded stream has no ready, and the framer must accept a byte in every cycle.
