Run p3: split clock gates, chains in tree order, hold repaired
==============================================================

Run p3 took run p2's cloning database (netlist of commit 07f068c, whose floorplan, scan and placement stages were unchanged) through a new tree, repair, global route and detailed route in ``build/flow`` with eight threads, fourteen in detailed routing. The tree stage is that of commit 51ca911, the repair stage e7c6b33, the route stages ac5c7a8.

Clock tree
----------

Run p2's tree spread the registers' insertion delay over 156 ps at SS. Its gated branches were the cause: a gate whose registers lay far apart (the rotators' gates with 64 registers, the write buffer's gates with 32 beside different SRAMs) got leaves that were buffered after the branches had been balanced, and such a branch alone spread over up to 126 ps. The tree stage now splits every gate whose registers do not fit in a 40 um square into one copy per group that does, on the same enable, at the group's centre. That gave 682 copies, 1,020 gates in all, and only 33 clock wires longer than 60 um were left to buffer.

``scripts/report_clock_tree`` on the tree database::

    slow:  all registers  40616   489.5   533.6   584.5    95.0     +0.0   52.2
    fast:  all registers  40616   300.6   329.4   360.0    59.4     +0.0   27.8

======================================= ======================= =======================
Figure (SS)                             Run p2                  Run p3
======================================= ======================= =======================
Insertion delay, registers              529.7 to 686.1 ps       489.5 to 584.5 ps
Skew, registers                         156.4 ps                95.0 ps
Worst clock slew                        70.1 ps                 52.2 ps
SRAMs against the register mean         (not reported)          -74.7 to +24.0 ps
Port registers against the mean         (not reported)          -19.4 to +16.4 ps at FF
======================================= ======================= =======================

The ungated registers still spread over 92.3 ps at SS on their own, so the remaining skew sits in the register tree rather than in the gates.

Scan chains in tree order
-------------------------

On run p2, chain neighbours hung on different branches, and their scan inputs were most of the hold misses. The repair stage now walks the built tree, takes the registers in the order in which it meets them (nearest branch first), and cuts that order into 16 chains of 2,538 or 2,539 flops, keeping the ports and their buffers. On run p2's tree this alone took the hold misses at FF from 14,388 endpoints (worst -145.1 ps, TNS -231.8 ns) to 6,439 (-75.9 ps, -87.0 ns). ``scripts/scan_shift_sim`` (Verilator) on run p3's repaired database shifted every chain intact::

    scan_shift_sim: PASS: 16 chains, 40616 scan flops shifted intact

Repair after the tree
---------------------

======================================= ===================== ======================================
Point (SS setup, FF hold)               Before repair         After repair
======================================= ===================== ======================================
Setup, ``scan_en`` at 0                 -199.4 ps, 1,794 ends -35.6 ps, 349 ends (repair's last line)
Hold, ``scan_en`` free                  -81.5 ps, 3,114 ends  +1.1 ps (stage report)
Hold buffers                                                  2,739, +0.5% area
Design area with macros                 57,792 um2            58,160 um2
======================================= ===================== ======================================

Hold repair took a few minutes, against 56 minutes for one pass on run p2's tree. The kit's delay cells were allowed for this repair only.

Global route
------------

The global route stage keeps 25% of the tracks in reserve on M2 and M3 and 15% on M4 to M7. A route of the repaired database with five extra rounds, run beside the main run, left 89 overflows of one track each, all in one row of cells at y = 217.2 um over the back-to-back SRAMs u_p3 and u_p4, where nets between the two posterior channels cross on M6, the only horizontal layer over the macros. The stage's own route reached no overflow in its eleventh extra round::

    Total         14293514       4214633           29.49%             0 /  0 /  0

Its first attempt stopped in legalization after electrical repair (DPL-0036): four buffers that repair had put on long wires over the middle of the SRAM pair stood 33 um from the nearest row, past the legalizer's default reach of 27 um. With the reach of the other stages (60 um across, 30 um up and down) the stage ran through. Each route took 23 minutes.

======================================= ===================== ======================================
Point (SS setup, FF hold)               Before repair         After repair
======================================= ===================== ======================================
Setup, ``scan_en`` at 0                 -206.6 ps, 1,406 ends -179.1 ps, 489 ends, TNS -7.1 ns (repair's last line)
Hold, ``scan_en`` free                  -28.5 ps, 631 ends    +0.8 ps (stage report), 644 hold buffers
Overflow after the repair's reroutes    0                     0
Design area with macros                 58,160 um2            58,318 um2
======================================= ===================== ======================================

Setup reads worse on global-route parasitics than on placement estimates (-35.6 ps after the tree). The worst endpoints are posterior registers of ``u_pass2`` in lane group 0 (the startpoints were not read). Setup repair on the worst tenth of the endpoints took about 20 minutes and took TNS from -39.7 to -7.1 ns, and the hold repair on global-route parasitics took about 25 minutes for 631 endpoints, against a few minutes for 3,114 after the tree.

Detailed route
--------------

The detailed route stage took fourteen threads and up to ten iterations. Its first attempt stopped at once: this OpenROAD refuses ``-bottom_routing_layer`` (DRT-0509), so the stage now takes the layers that ``set_routing_layers`` gives the global router (signals M2 to M7, clocks M4 to M7). The second attempt ran for 57 minutes and was stopped in its second iteration. Its first iteration took 38 minutes (8 hours of CPU, 25.1 GB at the peak) and left 87,256 violations, most of them on M2::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
    EOL                  0      0   3656      0   1305      0    433      0     38
    Metal Spacing      381      0   2245      0   4875      0    895      0     57
    Recheck             34      0  16186      0   9160      0   2118      0    677
    Short                0      2   8496    435   2229     52   1286     64    442
    eolKeepOut           0      0  23406      0   4397      0   2271      0    240

The second iteration had brought them to 48,595 at 60% after 19 minutes. At that pace the ten iterations would not have ended within the working day, and the tree stage had meanwhile changed (below), so the database would have been built again before sign-off in any case. The M2 share points at the global route's reserve on the pin layer, which is 25% there, as on M3. A global route with 50% on M2 and 35% on M3 (15% above) was run from this run's repaired tree database to judge that change. After five extra rounds it left 163 overflows (123 on M6, 26 on M4, 12 on M2) between x = 180 and 240 um and y = 140 and 240 um, where the same route with the stage's reserves had left 89 after five rounds. M2 demand fell from 867,986 to 650,084 tracks and moved to M4 and M6. Whether the overflow clears in more rounds, and whether detailed routing then runs faster, is open.

On placement estimates the repaired global-route database misses setup by 19.4 ps on 53 endpoints (TNS -0.2 ns) with ``scan_en`` at 0. The worst path ends at the write data of the posterior SRAM u_p4, whose clock arrives 125 ps before that of the write buffer register that starts it (455.1 against 579.9 ps at SS). The tree stage had hung five of the ten SRAM clock pins on leaves of the clock gates' tree, one gate and its branch short of the registers, because its search for leaves took any buffer that drives something other than a buffer. Commit a2068ae restricts it to leaves that drive registers. Built from the same cloning database, the fixed stage puts every SRAM 2.0 to 56.6 ps after the register mean at SS, where run p3 had them 74.7 ps before to 24.0 ps after.

Run p4
------

Run p4 builds the tree again with that fix (commit a2068ae) and repeats the repair stage. Before repair 1,011 endpoints missed setup with ``scan_en`` at 0 (1,794 on run p3), and the setup repair left -3.5 ps on 2 endpoints (run p3: -35.6 ps on 349). Its hold repair faced 3,927 endpoints but inserted only 455 buffers (+1.0% area) and stopped at -27.6 ps, on the write data of the posterior SRAM u_p2, and the stage report reads -25.8 ps (TNS -2.4 ns) at FF. With the SRAMs now clocked after the register mean, their inputs are harder to hold. The paths were read afterwards (``p5_sram_levels.rst``): the short hold paths share their last gate with the long write paths, and where the repair did put a delay cell on the shared branch, setup failed instead. Global routing onward was not run on it; run p5 replaced it.

What was not run
----------------

The finishing stage, GDS, the hand-off views and every check of sign-off on a final database, ``scripts/check_stage_balance``, the IR analysis and ``scripts/scan_shift_sim`` on a final netlist.
