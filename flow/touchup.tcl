# Touch-up on the ECO stage's routed database
# The ECO stage routes every signal net again from the guides, so its
# result is a new detailed route whose timing moves by a few ps everywhere.
# This stage moves the output buffers onto their pins, mends what is left
# with the hold patch alone and routes only the nets that it changes,
# keeping every other wire as the ECO stage left it. On run p15 the ECO stage's result met setup at every corner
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

# Output buffers at their pins
# A Liberty view carries an output's port wire only as the pin's
# capacitance, so the wire's resistive delay is lost. On run p15 the views
# read up to 6.8 ps more setup slack than the layout on tgt_mean[9] to [11],
# whose buffers sat away from their pins (tgt_mean[10]: 24.5 ps of wire
# delay at SS after its BUFx2). Each output's buffer is therefore moved onto
# its pin, inside the core, and the wire from its driver, which the views
# time in full, grows by as much. The legalization below moves it to the
# nearest free site.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set moved_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL"} { error "Touch-up: output [$bterm getName] has no driver" }
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} { error "Touch-up: output [$bterm getName] is not driven by a buffer" }
  set pin [$bterm getBBox]
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set x [expr {min(max(([$pin xMin] + [$pin xMax] - $width) / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax] - $height) / 2, [$core yMin]), [$core yMax] - $height)}]
  set distance [expr {hypot($x - [$box xMin], $y - [$box yMin]) / $dbu}]
  if {$distance < 2.0} continue
  puts [format "Touch-up: %s moves %.1f um to the pin of %s" [$inst getName] $distance [$bterm getName]]
  $inst setLocation $x $y
  incr moved_ports
}
puts "Touch-up: $moved_ports output buffers moved to their pins"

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
