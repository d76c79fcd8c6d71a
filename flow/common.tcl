# Settings shared by the physical stages

# The thread count is pinned by the Makefile, since placement and routing
# results depend on it.
set_thread_count $::env(THREADS)

set design ldpc_slice
set platform $::env(FLOW_HOME)/platforms/asap7
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/synth/$design.v"}]
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "flow/constraints/$design.sdc"}]
file mkdir $build/reports

# Physical views
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $platform/lef/fakeram7_256x256.lef \
  $platform/lef/fakeram_256x64.lef]

# Timing views
source $platform/liberty_suppressions.tcl
# Setup is repaired at SS and hold at FF. The SRAMs have only a typical view,
# which every corner reads; the SDC derates it by 10%.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
  set process [dict get {slow SS typical TT fast FF} $corner]
  foreach flavour {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      foreach view [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${process}_nldm_2*.lib*] {
        read_liberty -corner $corner $view
      }
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x256.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
}

# Cells kept out of optimization
# The kit's fractional-drive cells crowd the pins, scan flops and clock gates
# come only from the netlist, and DFFHQx4 has no scan twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set hold_buffer BUFx2_ASAP7_75t_L
set tap_cell TAPCELL_ASAP7_75t_L
set tie_low TIELOx1_ASAP7_75t_L/L
set tie_high TIEHIx1_ASAP7_75t_L/H

# A stage after the clock tree reads the SDC with ::clock_tree_built set, so
# that the port budgets count from the registers' mean clock arrival.
proc load_stage {stage {clock_tree_built 0}} {
  global build sdc_file dont_use
  read_db $build/$stage.odb
  set_dont_use $dont_use
  apply_parasitic_settings
  if {$clock_tree_built} {
    estimate_parasitics -placement
    set ::clock_tree_built 1
  }
  read_sdc $sdc_file
}

proc save_stage {stage} {
  global build
  write_db $build/$stage.odb
  write_sdc -no_timestamp $build/$stage.sdc
}

# Wire parasitics and routing layers
# The clock estimate takes M5, where the tree is routed, instead of the
# platform's average of 51 ohm/um.
proc apply_parasitic_settings {} {
  global platform
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-M7 -clock M4-M7
}

proc report_stage {stage} {
  global build
  set report [open $build/reports/$stage.rpt w]
  foreach command {
    report_design_area
    {report_worst_slack -max -digits 1}
    {report_tns -max -digits 1}
    {report_worst_slack -min -digits 1}
    {report_tns -min -digits 1}
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    {report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1}
    {report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -digits 1}
  } {
    tee -variable text -quiet $command
    puts $report "# $command"
    puts $report $text
  }
  set counts [dict create L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(S?L)$} [[$inst getMaster] getName] -> flavour]} { dict incr counts $flavour }
  }
  set total [expr {[dict get $counts L] + [dict get $counts SL]}]
  puts $report [format "# flavours\nLVT %d, SLVT %d (%.1f%% of %d cells)" \
    [dict get $counts L] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / max($total, 1)}] $total]
  close $report
}

# Scan chains as stitched, traced from each scan-in port through buffers
# and inverters
proc write_scan_chains {file} {
  global design
  set block [ord::get_db_block]
  set stream [open $file w]
  puts $stream "# Scan chains of $design in shift order, written by the flow from the database"
  for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    set end ""
    while {$end eq ""} {
      set next [chain_link $net]
      if {$next eq ""} { error "scan chain $chain ends after [llength $flops] flops" }
      if {[string match scan_out* $next]} {
        set end $next
      } else {
        lappend flops [$next getName]
        set net [[$next findITerm QN] getNet]
      }
    }
    puts $stream "chain $chain scan_in\[$chain\] $end [llength $flops]"
    foreach flop $flops { puts $stream "  $flop" }
  }
  close $stream
}

# The scan flop or scan-out port that a net feeds, through buffers and inverters
proc chain_link {net} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { return [$bterm getName] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} { return $inst }
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set found [chain_link [[$inst getFirstOutput] getNet]]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}
