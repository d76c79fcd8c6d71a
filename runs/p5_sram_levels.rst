Run p5: SRAM clocks one level up, hold patch, new global-route reserves
=====================================================================

Run p5 took run p2's cloning database (netlist of commit 07f068c; floorplan, scan and placement stages unchanged) through the tree stage of commit 646216e, the repair stage of e7c6b33 and the global route of d8bd7e1, in ``build/flow`` with eight threads.

Why run p4 missed hold at the SRAMs
-----------------------------------

Run p4's repair database was read at the worst hold ends (``report_checks`` through the pins, both corners). At u_p2's write data bit 76 the hold path starts at a copy register of the write select (``u_write_select.g_copy[54]``), clocked at 282.3 ps at FF, about 47 ps before the register mean, and the SRAM's clock arrived at 365.7 ps, after its leaf's input net had been buffered twice on its way to the copy at the macro (``max_length`` buffers). With the SRAM's 50 ps hold time the path missed by 23.4 ps. The long write path into the same pin, through the same last gate, had 63.2 ps of setup slack. At u_p4's write data bit 0 the hold repair had put an HB4xp67 (161.2 ps at SS) on the branch shared with the long write path, which then missed setup by 39.4 ps.

Tree stage
----------

Two ways of moving the SRAM clocks were built from the same cloning database and read with ``scripts/report_clock_tree`` at SS (arrival against the register mean, ps):

================ ================= ======================== =============================
SRAM             Run p4 (a2068ae)  Copy beside its leaf     Copy from the leaf's parent
================ ================= ======================== =============================
u_c0             +56.6             +59.0                    +20.7
u_c1             +2.0              +5.5                     -56.8
u_p0             +17.0             +22.3                    +10.0
u_p1             +8.3              +20.0                    +4.9
u_p2             +22.5             +21.8                    -20.0
u_p3             +13.4             +13.5                    -16.8
u_p4             +32.4             +42.2                    -9.4
u_p5             +23.3             +44.9                    +12.9
u_h              +5.1              +25.1                    -42.6
u_d              +18.9             +20.4                    -39.5
Worst SRAM slew  28.8              84.4                     27.1
================ ================= ======================== =============================

The copy placed beside its leaf moved the long wire behind the copy, which then drove it and the SRAM's 25 fF pin: arrivals stayed late and the slew rose past the kit's 60 ps. The tree stage of commit 646216e drives each copy from the input of its leaf's driver and keeps it at the macro, so that the wire buffers take the place of the level that it skips. Nine of the ten copies got such buffers. The one that did not (u_c1, whose leaf stood 6.3 um away) is now clocked 56.8 ps before the mean, and u_h and u_d, which did get them, 42.6 and 39.5 ps before it (why was not read). Early SRAM clocks ease the hold of their inputs and tighten their input setup. A correction that measured each SRAM against the registers of the leaf it copies was tried (build/flow_t7): those leaves' registers sat 4 to 78 ps after the SRAM (late arrivals, the SDC's derates included) and, by that measure, seven of the ten would have gone back to the leaf's level, and the edit stopped with EST-0104 in the second ``repair_clock_nets``. It was not kept. The register figures: 489.5 to 593.4 ps, skew 103.9 ps (run p3: 584.5 and 95.0), worst slew 52.2 ps. The comment in the tree stage says the copy beside its leaf "left the arrivals as they were"; the table above has the figures (it is corrected with the next change to the tree stage, since any edit there rebuilds every stage after it).

Repair after the tree
---------------------

======================================= ===================== ======================================
Point (SS setup, FF hold)               Before repair         After repair
======================================= ===================== ======================================
Setup, ``scan_en`` at 0                 -199.4 ps, 1,446 ends -32.1 ps, 9 ends (repair's last line)
Hold, ``scan_en`` free                  -95.9 ps, 3,367 ends  -12.5 ps, TNS -0.43 ns (stage report)
Hold buffers                                                  695, +0.7% area
Design area with macros                                       58,295 um2
======================================= ===================== ======================================

The worst hold ends after repair are the write data of u_p0 and u_p1 from the posterior registers of pass 2 (two gates in the path), and the repair stopped with RSZ-0064 as on run p4. ``scripts/scan_shift_sim`` (Verilator) on this database shifted every chain intact::

    scan_shift_sim: PASS: 16 chains, 40616 scan flops shifted intact

Hold repair breaks setup
------------------------

Read with ``scan_en`` at 0, this database misses setup by 139.7 ps, not the 32.1 ps of the setup repair's last line: the hold repair that follows it put HB4xp67 cells of up to 177.6 ps at SS (cell ``hold41474``) on the long write paths from the write buffer into u_p4's write data. The repair is meant not to insert where setup would fail; the delay cell's delay at SS is more than twice its delay at FF, which may be what its check misses (its code was not read). Two trials on a copy of the database (build/flow_hp):

- The hold patch (``flow/hold_patch.tcl``) alone: 267 delay cells in four rounds, hold -12.5 -> +0.8 ps, and setup still -139.7 ps, since the cells already in place stayed.
- Setup repair by sizing only (no buffer removal, no pin swaps), then the hold patch: setup -139.7 -> -26.1 ps on 1 endpoint (72 cells resized), hold -17.0 -> +0.8 ps with 271 delay cells, setup unchanged after the patch.

The second is now the ECO stage's repair (commit 0062c7d). The repair and global-route stages still use ``repair_timing -hold``; moving them to the patch rebuilds every stage from the repair stage on, and is left for the next rebuild.

Global route
------------

The stage now keeps 40% of M2's tracks and 30% of M3's in reserve (15% on M4 to M7). A route so on run p4's repair database had been run first (build/flow_g5, four threads, 37 minutes): no overflow, and 13% less demand on M2 than run p3's route with 25% (803,730 against 928,262). On run p5 the route took 34 minutes at eight threads and ended with no overflow in its fifteenth extra round, and so did the reroutes after each repair::

    M2             1909639        802540           42.03%             0 /  0 /  0
    M3             2624265       1127663           42.97%             0 /  0 /  0
    Total         13601062       4278383           31.46%             0 /  0 /  0

======================================= ===================== ======================================
Point (SS setup, FF hold)               Before repair         After repair
======================================= ===================== ======================================
Setup, ``scan_en`` at 0                 -258.2 ps, 1,244 ends -212.5 ps, TNS -3.7 ns (read afterwards)
Hold, ``scan_en`` free                  -27.3 ps, 548 ends    +0.6 ps (stage report), 538 hold buffers
Max slew violations                     many (1,181 ps worst) 4 (882 ps worst)
Overflow after the repair's reroutes    0                     0
Design area with macros                 58,295 um2            58,463 um2 (57% of the core)
======================================= ===================== ======================================

The setup figure after repair was read on a copy of the database with global-route parasitics and ``scan_en`` at 0 (build/flow_a2). Its worst ends:

- The posterior registers 264 to 271 of pass 2 in lane group 0 (-212.5 to -35.8 ps). Each stands at x = 76 um, about 210 um from the OR4 that computes it (x = 286 um, beside rotator 4), and the one buffer on the wire drives 55.6 to 74.8 fF, so the register's data pin sees 635 to 867 ps of slew. The stage report lists four of them as slew violations against 320 ps. The report before repair listed other slew violations, none of these, and electrical repair ended with none left: they appeared in the timing repairs and reroutes after it. The ECO stage now starts with electrical repair (commit 55e6627). The whole path of the worst end was placed (read from the database): it starts at the rotator clone ``g_rotator[4].u_pass2.g_low[0].copy[1]`` at x = 288 um, runs through buffers at x = 152 and 121 um to an inverter at x = 42 um that drives nine loads, back through buffers at x = 66 and 176 um to five gates at x = 287 um, and from there to the register at x = 76 um, all along y = 180 um through the channels between the posterior SRAMs. The register was cloned so that no copy drives more than 24 loads, but the inverter behind it is shared by loads from one end of the SRAM row to the other, and the setup repairs here skip gate cloning. The path crosses about 700 um of the row, so electrical repair alone is not expected to bring it within the period (an estimate, not a run).
- The write data of u_p3 (-115.1 ps and less), whose clock comes 16.8 ps before the register mean.
- Among the 200 worst ends read (all failing, the 200th at -3.3 ps), the rest lie between -30 and -3 ps: output entries, lanes' ``q_s3`` registers, rotator 3's ``coarse_s1``. The count of failing ends past those 200 was not read.

Detailed route
--------------

The detailed route stage (fourteen threads, up to ten iterations) started on the global-route database at 00:14 UTC. Pin access took 16 minutes, as on run p3. Violations after each iteration:

========== ============== ============== ============================================
Iteration  Run p3         Run p5         Run p5's time
========== ============== ============== ============================================
0          87,256         77,069         31.7 min (run p3: 38.1 min)
1          (stopped)      10,756         33.0 min
2          (stopped)      7,827          20.2 min
3                         274            8.7 min
4                         13             1.2 min
5                         1              0.2 min
6                         1              0.0 min
7                         0              0.4 min
========== ============== ============== ============================================

After iteration 1 the violations were still mostly on M2 (eolKeepOut 3,120, Recheck 949, Short 612, EOL 576) and M3 (Metal Spacing 1,796). The router reached no violations in its eighth iteration (number 7), 1 hour 36 minutes after pin access (19 hours of CPU, 25.8 GB at the peak), and the stage ended at 02:09 UTC, 1 hour 55 minutes after it started. Its DRC report is empty, and ``check_antennas`` found no net or pin violations (the kit's LEFs carry no antenna rules, so that check has no rule to apply). The routed database is ``build/flow/route.odb`` (388 MB).

Timing of the routed database
-----------------------------

The routed database was extracted with the kit's rules (``extract_parasitics``, one SPEF read for each corner) and timed in a session of its own (build/flow_r1, not a flow stage and not sign-off):

======================================= =========================================================
Point                                   Routed, extracted
======================================= =========================================================
Setup at SS, ``scan_en`` at 0           -290.9 ps, TNS -5.9 ns; the 100 worst ends read all fail
Hold at FF, ``scan_en`` free            -14.3 ps, TNS -0.10 ns
Max slew (320 ps)                       418 pins, worst 1,076 ps at posterior register 269's data
Max capacitance                         none
Design area with macros                 58,463 um2
======================================= =========================================================

The worst setup ends are the same posterior registers 264 to 271 of pass 2 in lane group 0 (-290.9 to -133.8 ps), then a posterior bit register of lane 0 in that group (-128.3 ps), rotator 3's ``coarse_s1`` (-101.3 ps) and u_p3's write data (-97.9 ps). The hold misses are lanes' ``parity_s3`` and ``old_state`` registers and a packet header register (-7.1 ps and less). The ECO stage (slew and setup repair, then the hold patch) is the next step on this database; the posterior registers' paths need more than it offers (see above).
