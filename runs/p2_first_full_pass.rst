Run p2: first pass of the full design through routing
=====================================================

Run p2 took the 64-lane netlist of commit 07f068c (213,493 logic cells, 40,108 flops, 338 clock gates, 27,975 um2 of cells) through every stage of the flow in ``build/flow`` with eight threads. The flow scripts are those of the commits named below; the tree and repair stages were changed and run again during the run, as described.

Floorplan, scan and placement
-----------------------------

The floorplan stage gave a die of 399.33 x 266.22 um at 50.0% (``logs/floorplan.log``)::

    Outline: cells 27975 um2, macros 23748 um2, die 399.330 x 266.220 um, core utilization 50.0%
    Posterior channels: 45.42 um

The scan stage swapped 40,108 flops and stitched 16 chains of 2,506 to 2,507 flops. ``scripts/check_floorplan`` passed on the floorplan and scan databases, and ``signoff run --early`` on the scan database passed lock, taps, sdc (20 of 20), constrained and exceptions.

Placement met setup on ideal clocks. Before repair 517 endpoints failed, the worst into the write data of ``u_p3`` at -97.9 ps; after it the worst slack was +6.1 ps and 20 cells were SLVT. The cloning stage found 122 registers above 24 loads and none after one round, and wrote 508 clones to ``clones.txt``; ``scripts/check_fanout`` then passed (40,616 registers, at most 24 loads each). Setup after cloning was -3.0 ps.

Clock tree
----------

The first tree (commit c78dace) left clock slews of up to 219 ps at SS and enable slews of up to 816 ps at clock gates that the tree builder had copied. ``scripts/report_clock_tree`` at SS::

    registers: 40616, insertion delay 506.4 to 646.5 ps, mean 569.4 ps, skew 140.1 ps
    clock gate branches: 352, their means -59.3 to +48.2 ps from the register mean; 6847 registers ungated
    SRAMs: 10, -127.8 to +64.5 ps from the register mean
    worst clock slew: 219.4 ps at u_write_buffer.buffer_data[1248]_reg/CLK

The slews came from two causes. Gated branches of a few dozen registers hung on an ICGx1, and the write buffer's groups, whose 32 registers sit near different posterior SRAMs, got leaf nets of 8 to 13 registers spanning 114 to 127 um. Two trees were built beside the main run from the cloning database. Sizing each gate by its register count (ICGx2 to ICGx5) changed the spread little (mean 572.9 ps, skew 142.2 ps); larger sink clusters (30 registers, 60 um) gave 565.7 ps and 142.1 ps. Buffering clock wires every 60 um after the tree cut the worst slew to 70.1 ps but raised the spread to 529.7 to 686.1 ps (skew 156.4 ps), because the buffers go in after the branches were balanced. The run went on with sizing and the 60 um buffering. A fourth tree, with the clock gates clustered for the top tree in groups of 8 within 40 um instead of the tree builder's 4 within 168 um, was worse (mean 601.2 ps, skew 170.1 ps), so the gates' own tree is not what sets the depth. A fifth, with the tree builder's buffer distance at 60 um and no buffering after it, was shallower (465.7 to 622.3 ps, mean 532.8 ps, skew 156.6 ps) but left 231.9 ps of clock slew. All five trees were built from the same cloning database and reported at SS by ``scripts/report_clock_tree``.

The tree is deep. The register tree has seven levels of BUFx8 under six delay buffers that the tree builder put at its root to match the gated branches, and with 5% OCV on both clock paths a path between two branches loses about a tenth of the insertion delay to derating. At FF the ungated registers are clocked at about 322 ps and the registers behind ``u_p3``'s gate at about 444 ps, so scan inputs between such neighbours miss hold by up to 155 ps.

Repair after the tree
---------------------

Before repair the tree left -451.7 ps of setup (TNS -432.7 ns) and -128.5 ps of hold (TNS -222.6 ns) with ``scan_en`` free. The worst setup paths ran into the enables of copied clock gates, and most of the 10,075 failing endpoints were paths of ``scan_en``, whose tree to 40,000 scan flops cannot meet 888 ps. Sign-off holds ``scan_en`` at 0 in the functional mode and times it at 5 ns in the shift mode, so setup repair now runs with ``scan_en`` at 0: after electrical repair, 697 endpoints failed, and repair on the worst tenth left the figures below.

Hold repair faced 36,497 failing endpoints, most of them scan inputs, with ``scan_en`` free and at 0 alike (the scan flops' hold check on SI does not depend on SE). It ran over 30 minutes without an end in two attempts and was stopped. The run went on to global routing without hold repair, so hold is the largest open item, and its fix is a better tree rather than tens of thousands of delay cells.

======================================= ===================== ======================================
Point (SS setup, FF hold)               Before repair         After repair
======================================= ===================== ======================================
Setup, ``scan_en`` free                 -451.7 ps, -432.7 ns  -277.7 ps, -324.7 ns (stage report)
Setup, ``scan_en`` at 0                 -211.4 ps, 697 ends   -22.9 ps, -1.4 ns, 160 ends
Hold                                    -128.5 ps, -222.6 ns  -153.7 ps, -229.8 ns (not repaired)
Cell area (no macros)                   33,280 um2            33,300 um2
SLVT                                    852 cells             1,374 cells (0.59%)
======================================= ===================== ======================================

The hold misses below 0 on the tree database split by endpoint into 7,911 scan inputs, 5,274 data inputs, 12 scan enables and about 1,100 SRAM inputs (a count of ``find_timing_paths -path_delay min -slack_max 0`` at FF).

Global route
------------

A global route of the repaired database with five extra iterations, run beside the main run, ended with 602 overflows, at most 2 on any edge (``reports/congestion.rpt`` of that route)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2379352        889347           37.38%             2 /  0 / 18
    M4             2182351        808772           37.06%             2 /  0 / 196
    M6             1726618        541799           31.38%             2 /  0 / 339
    Total         13240267       4158023           31.40%             6 /  4 / 602

Nearly all of it is horizontal, between x = 120 and 280 um and y = 160 and 260 um, where the posterior row meets the lane band. The nets there are SRAM read data, write-buffer clock leaves and rotator outputs crossing the row. This is 48 times less than run p0 at 128 lanes (28,980).

The main run's global route stage took the same database with up to 50 extra rounds. Each round took about four minutes, and the stage was stopped in round 24 of 50 after 98 minutes, so its own overflow figure was never printed.

Hold repair rate
----------------

A hold repair with ``-verbose`` was run on the repaired tree database beside the main run, to measure what the stage would cost. It found 36,761 endpoints under the 15 ps margin and worked through them at about eleven endpoints a second. Its first pass over every endpoint took about 56 minutes, grew the cell area by 5.2%, took hold TNS from -229.7 ns to -12.2 ns, and left the worst endpoint, a scan input of ``u_decoder.g_rotator[3].u_pass1.coarse[1130]_reg``, at -81.9 ps. It was stopped in its second pass, and its database was not kept.

Scan shift
----------

``scripts/scan_shift_sim`` first stopped chain 0 after 553 flops: its netlist reader took an escaped instance name that ends in a plain word (``u_lane.first_min_s3_reg``) for a pin, which commit b601553 fixed. With the fix it traced all 16 chains from ``scan_in`` to ``scan_out`` through every scan flop of the tree database, but the Icarus simulation of 2,571 shift cycles over about 250,000 cells was stopped at its 50-minute limit after 2,387 cycles, so no shifted bit was compared. A faster simulator for this check is open.

What was not run
----------------

Detailed routing, the finishing stage, GDS, the hand-off views and every layout, decks and timing check of sign-off on a final database. Detailed routing was not started, because hold is unrepaired and global routing still overflows; both are the next work. ``scripts/check_stage_balance`` and the IR analysis need the routed database.

Next work
---------

- A shallower and better balanced tree. The six delay buffers at the register tree's root and the seven BUFx8 levels set the insertion delay; the 60 um leaf buffering should be replaced by clusters that the tree builder balances itself.
- The write buffer's clock gates, whose 32 registers each sit beside different posterior SRAMs, are the candidate RTL change before freeze.
- Hold repair on the better tree, at the tree stage and again at global route.
- The overflow between the posterior row and the lane band.
