Run p17: run p16's RTL rebuilt on a new machine
===============================================

Run p17 is the RTL of commit bea4291, unchanged since, built with ``make handoff`` from an empty build folder at commit f1ae382, on a machine whose cache held none of run p16's databases. The flow is run p16's with one change: the ECO, touch-up and repair-route stages share one DRT-1231 restart loop and one slew patch from ``flow/eco_steps.tcl`` (commit f1ae382), where each stage used to carry its own copy. The copies did the same work, so the stages should give what run p16's gave on the same database.

Synthesis to the repair stage
-----------------------------

These stages repeat run p16 exactly. Synthesis gave the same 215,247 cells (203,913 logic cells, 40,679 flops, 27,218.2 um2), the floorplan check passes with the same 16 chains of 2,542 or 2,543 flops, and the fanout check lists the same 496 copies of 121 registers, line for line the same as ``p16_clones.txt``. Setup repair at the cloning stage went from -83.5 ps on 45 ends to +2.2 ps, after the tree from -156.9 ps to +0.1 ps, and the hold patch took the same 5,488 ends to none in seven rounds with 7,881 delay cells.

``signoff run --only rtl`` was run again on a copy of the cloning stage's database (sign-off 1.6d, 22 min). It fails the same 9,028 of 41,359 registers and 1,596 of 2,286 macro inputs, with 134 RTL registers and 345 netlist registers without a partner, so both rows of ``signoff/pending`` stand as they are.

Global route
------------

From global route on, the run differs from run p16. The first route had no overflow (15 min 14 s, 2,777,661 um, 2,149,147 vias), and setup repair with ``scan_en`` at 0 started from -49.3 ps on 2,579 ends, where run p16's started from -72.2 ps on 2,374, and ended at +43.9 ps (1,259 resized, 76 buffers). The hold patch took 585 ends under its 10 ps margin to 8 in four rounds, with 662 delay cells, all eight between +5.2 and +9.9 ps and seven of them group 5's pass-2 ``old_message_s2`` registers (run p16: 16 ends left, 15 of them the same registers). The final route had no overflow (15 min 25 s, 2,811,887 um, against 2,810,235 um on run p16), and the stage report reads hold -5.6 ps (TNS -11.0 ps) on global-route parasitics and a design area of 57,852 um2 (run p16: -3.2 ps, -3.5 ps and 57,850 um2).

A second first route from a copy of the same repair-stage database, in a session of its own on this machine and with the same eight threads, gave the same 2,777,661 um and 2,149,147 vias. The global router therefore repeats on one machine, and the difference from run p16 lies between the two machines. Its cause was not traced, since run p16's databases and logs are gone.

Detailed routing and the ECO stage
----------------------------------

Detailed routing (``make route``, eight threads) took 78 minutes, with pin access 11 min 06 s. The first iteration left 72,720 violations (peak 24.5 GB), the next ones 13,196, 10,608, 478, 79, 36, 33 and 33, and the ninth none. The routed wire length is 2,372,971 um with 2,639,047 vias (run p16: 2,373,334 um and 2,636,177), and the antenna check finds no violation. The routed database was extracted by ``flow/extract_stage.tcl`` in 2 minutes, and the ECO stage started at 03:42 UTC.

The ECO stage's port reference differed from sign-off's by 0.2 ps at most at any corner. ``repair_design`` buffered 118 nets (70 buffers), and the slew patch 192 nets over 280 ps. Setup repair with ``scan_en`` at 0 started from -76.4 ps on 35 ends (group 0's pass-2 ``posterior`` registers, as on run p16) and ended at +4.3 ps after resizing 32 cells, where run p16's ended at +11.6 ps. The hold patch put 149 delay cells on the ends under its 5 ps margin in two rounds, with none left. The stage then legalized 445 new, resized or moved cells, routed 873 nets again globally, and took the wires off all 235,358 signal nets for the detailed route from the guides.

The detailed route from the guides left 72,637 violations after its first iteration and none after its sixth (2,362,970 um, 2,626,218 vias, peak 30.3 GB), ended at its first start with no DRT-1231 stop, and its antenna check finds no violation. The stage took 89 minutes (03:42 to 05:11 UTC), and its stage report reads hold +4.2 ps (on the parasitics before the detailed route) and a design area of 57,898 um2. The shared restart loop and slew patch were thus run by the ECO stage. The touch-up stage started at 05:14 UTC. Its opening report on the SPEF of the ECO stage's result reads a worst hold of -6.0 ps on one end, ``scan_in[9]`` to the SI pin of group 5's pass-2 ``old_state[2][6]`` at FF (run p16: -9.8 ps on the same end), with ``scan_en`` free over the three corners, and no slew, capacitance or fanout violator. It then swapped 98 cells to SLVT on the 17 ends under 10 ps of setup with ``scan_en`` at 0 (run p16: 119), put a clock buffer in front of ``level_variance[64]`` and ``[89]`` (47 ps before the mean clock arrival), found no slew over 315 ps, and moved the output buffers onto their pins.

Stage balance on the routed database
------------------------------------

``scripts/check_stage_balance`` on the detailed-route database with its SPEF, before the ECO stage, passes:

=========== ================ ==================================
Stage       Run p17 (ps)     Run p16, final layout (ps)
=========== ================ ==================================
mapper s1   805.8            804.6
mapper s2   846.9            841.7
mapper s3   817.6            807.5
pass 1 s2   731.5            730.1
pass 1 s3   733.2            725.2
pass 1 s4   765.3            764.2
pass 2 s2   845.2            856.4
pass 2 s3   734.7            690.5
pass 2 s4   788.4            782.4
=========== ================ ==================================

The slowest stage is mapper s2 at 846.9 ps, so the floor is 669.3 ps, and the lowest stage, pass 1 s2 at 731.5 ps, is 62.2 ps above it. The two s3 stages lie 63.9 and 65.4 ps above the floor, where run p16's pass 2 s3 was 11.7 ps above it. The placement is run p16's, so this is a second routing of one placement, not a second placement.

Not run
-------

The touch-up stage was stopped by hand at 05:36 UTC, in the pin access before its detailed route, since it could not end before the session did. The next ``make handoff`` starts it again from the ECO stage's database. The repair route, finishing, the own checks on the final layout and the whole sign-off run had not been run on run p17. Its figures therefore stand only for the stage databases named above, and every layout figure of the README is still run p16's. The rtl check was run on the cloning stage's database only.
