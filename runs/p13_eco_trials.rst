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

Run p12 and make
----------------

``make groute`` was run again with commit 4cbccc1 in the stage (run p11's repair database, 1 h 47 min beside the ECO runs). Its netlist and placement equal run p12's global-route database (the DEFs differ only in their date line), but 311,541 of 2,409,877 guide lines differ, so run p12's routed database is not the one that ``make route`` would give. The two sessions differ in what they held before the final route (run p12's session had read the database as globally routed and the SDC on it, the stage's own session had read the SDC before its repairs); which of these moves the route was not followed further.
