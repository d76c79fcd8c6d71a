# Trial global route of a stage's database, outside the flow
#
# Diagnostic, not a stage: it reads build/flow/STAGE.odb (default cts, the
# repair stage's database), routes it globally with the global-route stage's
# layer reserves and the extra options in GR_ARGS, with scan_en at 0, and
# prints the functional setup slack on global-route parasitics, the six
# worst paths (each output pin with its place, arrival, fanout and the span
# of its net's guides on each layer, in um) and the guide span by layer over
# all signal nets. It writes nothing.
#
#   STAGE=cts GR_ARGS="" THREADS=4 openroad -no_init -exit scripts/global_route_trial.tcl
#   STAGE=cts GR_ARGS="-resistance_aware -critical_nets_percentage 10" THREADS=4 \
#     openroad -no_init -exit scripts/global_route_trial.tcl
#
# Run p7's two trials on its repair database (runs/p7_rebuild.rst) printed
# the first three paths; the path count is six now.
source flow/common.tcl
source flow/steps.tcl
load_stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "cts"}] 1
reserve_routing_layers
set_case_analysis 0 [get_ports scan_en]
global_route -congestion_iterations 30 {*}$::env(GR_ARGS)
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
set block [ord::get_db_block]
proc net_layers {net} {
  set len [dict create]
  foreach g [$net getGuides] {
    set b [$g getBox]
    set l [[$g getLayer] getName]
    dict incr len $l [expr {max([$b dx], [$b dy]) / 1000}]
  }
  return $len
}
foreach path [find_timing_paths -path_delay max -group_path_count 6 -endpoint_path_count 1] {
  puts "== [get_full_name [get_property $path endpoint]] slack [get_property $path slack]"
  foreach p [get_property $path points] {
    set pin [get_property $p pin]
    if {[get_property $pin direction] ne "output"} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] f x y
    puts [format "  %-50s %6.1f %6.1f arr %7.1f fanout %3d guides %s" [get_full_name $pin] [expr {$x/1000.0}] [expr {$y/1000.0}] [get_property $p arrival] [expr {[$net getITermCount]-1}] [net_layers $net]]
  }
}
# Share of guide length by layer over all signal nets
set total [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  dict for {l v} [net_layers $net] { dict incr total $l $v }
}
puts "guide length by layer (gcell spans): $total"
