# Touch-up on the ECO stage's routed database
# The ECO stage routes every signal net again from the guides, so its
# result is a new detailed route whose timing moves by a few ps everywhere.
# This stage mends what is left after it with the hold patch alone and
# routes only the nets that it changes, keeping every other wire as the ECO
# stage left it. On run p15 the ECO stage's result met setup at every corner
# (+8.1 ps at SS) and missed hold at FF by 0.4 ps on one end, from rotator
# 2's pass-1 copy register g_high[9].copy[0] to its coarse_s1[105].

set ::env(CORNERS) {slow typical fast}
source flow/common.tcl
source flow/steps.tcl
source flow/eco_steps.tcl

# The SPEF of the ECO stage's database, written in a session of its own
# (flow/extract_stage.tcl)
load_routed eco $build/eco.spef
report_stage touchup_before
snapshot_routed

# Hold with scan_en free, by the hold patch (flow/steps.tcl): 5 ps of
# margin at every corner, each delay cell checked against setup at SS. No
# setup repair runs here, so no cell is resized on a routed path.
set left [repair_hold_by_patch touchup_hold 4]
report_stage touchup_repaired

set moved [legalize_changed]
set nets [unroute_changed]
puts [format "Touch-up: %d cells new or moved, %d nets to route again, %d hold ends left" $moved [llength $nets] $left]

# Only the nets that lost their wires are routed again, globally on the
# resistance-aware call of flow/steps.tcl as in the ECO stage, then in
# detail from their guides beside the wires that stay.
route_global -end_incremental -congestion_report_file $build/reports/congestion_touchup.rpt -verbose
global_connect
set_thread_count 8
route_detailed_restarting $build/reports/touchup_drc.rpt
check_antennas -report_file $build/reports/touchup_antennas.rpt

save_stage touchup
