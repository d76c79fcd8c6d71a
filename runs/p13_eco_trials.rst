Runs p13 and p14: the ECO stage on run p12's routed database
=============================================================

Run p12 as routed missed setup by 60.7 ps at SS and hold by 17 to 18.5 ps at every corner, with 225 slew pins at SS. These runs took its routed database (``route.odb``) through the ECO stage, each in a folder of its own with the stage's script run by hand, then finished it and ran sign-off's ``--only`` checks on it. Run p12's database is not what ``make route`` now gives (see below), so neither run is a layout of the flow as committed.

The SPEF that the ECO stage reads (``flow/extract.tcl``) equals the one that sign-off extracts from the same database, except for its date line.

First try (commit 9816325)
--------------------------

The stage now loads all three corners and reads the SDC after the SPEF, so that the port budgets count from the register nearest the mean clock arrival on the extracted layout, as sign-off does. With the reference register of the old SDC, chosen on placement estimates after the tree, the stage had not seen the scan input's hold miss at all; read this way it reported -18.2 ps before repair, as sign-off did.

``repair_design`` found 111 slew violations and buffered them, but its report after the repairs still listed the worst ones, 887.8 ps at rotator 3's pass-1 copy registers::

    u_decoder.g_rotator[3].u_pass1.g_high[23].copy[3]_reg/D  320.00  887.75 -567.75 (VIOLATED)
    place35881/A                          320.00  882.70 -562.70 (VIOLATED)

That net (``net48944``) carries 59.6 fF of wire from a BUFx16f to loads about 130 um away, and ``repair_design`` judges a net by its own estimate, not the extracted one. The run was stopped in detailed routing, and a slew patch was added (commit ae80685): each load over 280 ps on the extracted parasitics gets a buffer halfway between its net's driver and those loads.

Run p13 (commit ae80685)
------------------------

The repairs ended as planned: setup +10.6 ps at SS with ``scan_en`` at 0 (from -36.0 ps), hold +2.5 ps after 228 delay cells in three rounds, six slew pins left. 508 cells were new, resized or moved, 931 nets were routed again globally, and detailed routing from the guides ended with no violation in 1 h 05 min (peak 31.6 GB, three corners and their parasitics loaded). Sign-off then read:

================================ ======================= =====================================
Check                            Run p12 as routed       Run p13
================================ ======================= =====================================
Setup, func, SS / TT / FF        -60.7 / met / met       -757.1 / -498.9 / -346.3 ps
Setup ends missed at SS          36 (TNS -0.64 ns)       214 (TNS -49.73 ns)
Hold, SS / TT / FF (both modes)  -17.2 / -18.5 / -17.0   +2.1 / +3.6 / +1.2 ps
Slew pins over 320 ps, SS/TT/FF  225 / 147 / 136         267 / 192 / 176 (worst 1,943 ps)
Capacitance pins over            0                       9 (worst 109.2 fF against 92.16)
================================ ======================= =====================================

Hold is met at every corner in both modes, so the SDC read after the SPEF and the hold patch on extracted parasitics serve. Setup and slew are far worse, and the worst paths show why::

     1  105.7  425.7   76.0 1095.3 v place28432/Y (BUFx2_ASAP7_75t_L)
     2    5.6  103.3  919.9 2015.2 v eco_slew_16150349/Y (BUFx4_ASAP7_75t_L)

    12   98.7   30.6   34.8  735.3 v wire50185/Y (BUFx6f_ASAP7_75t_L)
    11   10.4  674.7 1101.7 1837.0 ^ _347303_/Y (INVx1_ASAP7_75t_L)

Both nets were changed by the ECO (a slew-patch buffer, and a ``repair_design`` buffer in front of twelve loads), so they lost their guides. Their guides on run p12 lay mostly on M5 and M6 (``net37234``: 48 gcells on M5, 15 on M6), and the plain incremental route gave them M2 to M4 instead (``net50184``: 81 gcells on M2, 45 on M3, 37 on M4). The repairs had timed these nets with no wire at all (EST-0027, wire load models), so they saw nothing wrong. 90 of the 200 worst paths at SS pass through a slew-patch buffer.

The stage therefore changed twice more (commits b7dbb9d and f5779ad): every net first gets parasitics estimated from placement and the SPEF then replaces them, so that a net that a repair changes is timed on an estimate and not on nothing, and the incremental route of the changed nets is resistance-aware, as the global-route stage's first route is. Estimates from the global routes read back from the database were tried first and stopped ``repair_design`` (RSZ-0074, a route to 15 of a net's 16 pins).

Sign-off's drc check passes on run p13 (3 of 3 items, 216 of 1,080 windows, 59 min at ``-j 2``), so the detailed route of the ECO stage from the guides gives a clean layout. Own checks on run p13: Vt mix passes (SLVT 0.79% of 234,872 cells); stage balance fails with pass 2 s3 at 954.3 ps and pass 1 s4 (685.3 ps) and pass 2 s4 (620.7 ps) below the 776.7 ps floor.

Run p14 (commit f5779ad)
------------------------

The same database through the stage as committed now. The repairs started where run p13's did (setup -36.0 ps on 58 ends after ``repair_design`` and a slew patch of 170 buffers) and ended at +11.0 ps with 12 buffers and 17 Vt swaps, hold +4.8 ps after 196 delay cells. 457 cells were new, resized or moved and 876 nets were routed again, and about half of their guides lie on M5 to M7 (9,419 of 19,607 gcells, 4,936 of them on M6). The nets that run p13 had taken low kept the upper layers: ``net28431`` (``place28432`` to its slew-patch buffer) has 7 of its 19 gcells on M6 and 2 on M7, against 81 on M2 and 77 on M3 in run p13. Detailed routing from the guides ended with no violation in 1 h 09 min.

Sign-off (``--only slack,electrical``, 41 min at ``-j 3``) then read:

================================ ======================= ======================= =============================
Check                            Run p12 as routed       Run p13                 Run p14
================================ ======================= ======================= =============================
Setup, func, SS                  -60.7 ps, 36 ends       -757.1 ps, 214 ends     -27.4 ps, 4 ends (TNS -84 ps)
Setup, func, TT / FF             met / met               -498.9 / -346.3 ps      met / met
Hold, SS / TT / FF (both modes)  -17.2 / -18.5 / -17.0   +2.1 / +3.6 / +1.2 ps   +4.2 / -3.6 / -5.5 ps
Slew pins over 320 ps, SS/TT/FF  225 / 147 / 136         267 / 192 / 176         1 / 1 / 1
Capacitance pins over            0                       9                       0
================================ ======================= ======================= =============================

The four setup misses start at registers of rotators 3 and 4 and end at group 0's pass-2 posterior registers and at rotator 3's pass-1 and pass-2 ``coarse_s1`` registers, the long channel paths of the earlier runs. The hold misses are ``scan_in[13]`` (-5.5 ps at FF, -3.6 ps at TT) and ``scan_in[12]`` (-0.5 ps at FF), which the stage's hold patch had left at its 5 ps margin or above (its last round left no end under it). The stage picks the reference register of the port budgets nearest the mean at all three corners together, and sign-off picks it for one corner at a time; how far the two choices differ at FF was not measured. The one slew pin is the input of a ``scan_en`` tree buffer (386.5 ps at SS).

Stage balance fails on run p14 as on the earlier runs of this RTL: pass 2 s3 is slowest at 866.0 ps, and pass 1 s4 (685.5 ps) and pass 2 s4 (618.8 ps) lie below the 688.4 ps floor (the map of that RTL, ``scripts/stage_map.tsv`` of commit 9816325, was given to the check). Run p14 is the best layout of the RTL of 37f33b4 so far. A second pass of the stage over its own routed database was not run, for lack of time in the session.

Run p12 and make
----------------

``make groute`` was run again with commit 4cbccc1 in the stage (run p11's repair database, 1 h 47 min beside the ECO runs). Its netlist and placement equal run p12's global-route database (the DEFs differ only in their date line), but 311,541 of 2,409,877 guide lines differ, so run p12's routed database is not the one that ``make route`` would give. The two sessions differ in what they held before the final route (run p12's session had read the database as globally routed and the SDC on it, the stage's own session had read the SDC before its repairs); which of these moves the route was not followed further.
