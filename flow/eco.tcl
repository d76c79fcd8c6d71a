# ECO on the routed database
# The setup and hold misses that are left after detailed routing are timed
# on extracted parasitics and mended by sizing and buffering. Only the cells
# that change move, and only the nets on their pins are routed again.

source flow/common.tcl
load_stage route 1

set block [ord::get_db_block]

# Extracted parasitics
# The kit has one set of extraction rules, so one SPEF serves every corner.
# It is read once for each corner, since OpenSTA keeps parasitics by corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_before.spef
foreach corner $corners {
  read_spef -corner $corner $build/eco_before.spef
}
report_stage eco_before

# Cells as routed: master and location of each
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc changed {inst} {
  global routed
  set name [$inst getName]
  expr {![dict exists $routed $name] ||
        [dict get $routed $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]}
}

# Slew and capacitance first. On run p5's global-route database four
# posterior registers of pass 2 saw 647 to 882 ps of slew at their data
# pins, on wires of about 210 um: none were over the limit after that
# stage's electrical repair, and these were after its timing repairs and
# reroutes.
global_route -start_incremental
repair_design

# Setup with scan_en at 0, as after the tree. Pin swaps and buffer removal
# are left out: a swap changes no cell and a removal leaves no cell behind,
# so neither would be found below and their nets would keep wires that no
# longer fit. Sizing may turn the delay cells of earlier hold repairs on
# long paths into buffers.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 10 -max_passes 3 -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
unset_case_analysis [get_ports scan_en]

# Hold with scan_en free, by the hold patch (flow/hold_patch.tcl), which
# checks setup at SS after each step, in up to four rounds
source flow/hold_patch.tcl
foreach round {1 2 3 4} {
  if {[patch_hold 5.0 eco_hold_$round] == 0} break
}

# Only new and resized cells are legalized; every other placed cell is
# locked in place meanwhile.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![changed $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {60 30}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The nets on the pins of each new, resized or moved cell lose their wires
# and are routed again.
set cells 0
set nets [dict create]
foreach inst [$block getInsts] {
  if {![changed $inst]} continue
  incr cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] $net
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts [format "ECO: %d cells new, resized or moved; %d nets to route again" $cells [dict size $nets]]
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt -verbose
global_connect

set_thread_count 14
detailed_route \
  -output_drc $build/reports/eco_drc.rpt \
  -droute_end_iter 10 \
  -verbose 1
check_antennas -report_file $build/reports/eco_antennas.rpt

save_stage eco
