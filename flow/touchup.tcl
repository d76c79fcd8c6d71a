# Touch-up on the ECO stage's routed database
# The ECO stage routes every signal net again from the guides, so its
# result is a new detailed route whose timing moves by a few ps everywhere.
# This stage mends what that route leaves and routes only the nets that it
# changes, keeping every other wire as the ECO stage left it: setup by
# swapping cells on the failing paths to their SLVT twins, whose layout
# differs only in the threshold implant, so that no wire moves; the two
# port registers whose clock arrives too early behind a clock buffer; slew
# by a buffer halfway along each net over the limit; the output buffers on
# their pins; and hold by the hold patch.
# On run p16 the ECO stage's result, judged by sign-off, missed setup at SS
# by 57.0 ps on 14 ends (rotator 3's pass-2 coarse_s1 to group 0's pass-2
# posterior), hold by 9.5 ps on scan_in[9] to one SI pin, the slew limit on
# four pins, and the port-register skew by 0.4 ps
# (level_variance[89] and [64], 44.8 ps before the mean clock arrival at SS,
# against 44.4).

set ::env(CORNERS) {slow typical fast}
source flow/common.tcl
source flow/steps.tcl
source flow/eco_steps.tcl

# The SPEF of the ECO stage's database, written in a session of its own
# (flow/extract_stage.tcl)
load_routed eco $build/eco.spef
report_stage touchup_before
snapshot_routed

# Setup by threshold swaps
# Every LVT cell on the worst path of each end under the margin at SS,
# with scan_en at 0 as in the functional mode, becomes its SLVT twin, in
# rounds until no end is under the margin or a round swaps nothing. The
# twins have the same footprint and pins, so the cell stays where it is
# with its wires, and the snapshot takes the new master as routed.
proc swap_setup {margin rounds} {
  global routed
  set_case_analysis 0 [get_ports scan_en]
  set swapped 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max [expr {$margin - 0.001}]]
    if {[llength $paths] == 0} break
    set before $swapped
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        set inst [$iterm getInst]
        if {![regexp {^(.*)_ASAP7_75t_L$} [[$inst getMaster] getName] -> base]} continue
        set twin [get_lib_cells -quiet ${base}_ASAP7_75t_SL]
        if {[llength $twin] == 0} continue
        replace_cell [get_cells [string map {/ \\/} [$inst getName]]] [lindex $twin 0]
        dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
        incr swapped
      }
    }
    puts [format "Setup swaps: round %d, %d ends under %.1f ps, %d cells swapped so far" \
      $round [llength $paths] $margin $swapped]
    if {$swapped == $before} break
  }
  set worst [sta::worst_slack_cmd max]
  unset_case_analysis [get_ports scan_en]
  return [list $swapped $worst]
}
lassign [swap_setup 10.0 6] swapped worst
puts [format "Touch-up: %d cells swapped to SLVT, worst setup slack %.1f ps with scan_en at 0" $swapped [sta::time_sta_ui $worst]]
# The swaps leave the estimator a record of changed nets, which stops the
# next buffer insertion (EST-0104). Their wires are unchanged, so the
# parasitics are estimated and the SPEF read again.
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $build/eco.spef
}

# Ends still under the margin are left to the setup repair, which may
# resize and buffer; those cells are then placed and routed again.
set_case_analysis 0 [get_ports scan_en]
set short [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 4.999]]
unset_case_analysis [get_ports scan_en]
if {$short > 0} {
  puts "Touch-up: $short ends still under 5 ps after the swaps; setup repair follows"
  repair_setup_functional -skip_buffer_removal -setup_margin 5
}

# Port registers whose clock arrives early
# Sign-off holds every register on a port path within 5% of the period
# (44.4 ps) of the mean clock arrival at each corner. A register whose clock
# arrives more than 30 ps before the mean at some corner, as the SDC's
# clock_arrival procedures measure it, gets a BUFx2 in front of its clock
# pin, one buffer for such registers on each leaf net. The registers on
# port paths are those that an input reaches, or that drive an output,
# through buffers and inverters; scan_en and the clock aside, these were
# 157 registers on run p16.
proc is_register {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}
proc is_repeater {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}
proc port_registers {} {
  set found [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getName] in {clk scan_en} || [$bterm getSigType] in {POWER GROUND}} continue
    set pending [list [$bterm getNet]]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      if {$net eq "NULL"} continue
      if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          if {[is_register $inst]} {
            dict set found [$inst getName] 1
          } elseif {[is_repeater $inst]} {
            lappend pending [[$inst getFirstOutput] getNet]
          }
        }
      } else {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[is_register $inst]} {
          dict set found [$inst getName] 1
        } elseif {[is_repeater $inst]} {
          lappend pending [[$inst findITerm A] getNet]
        }
      }
    }
  }
  return [dict keys $found]
}
proc delay_early_clocks {clock lead prefix} {
  lassign [::clock_arrival::measure $clock] name pins means
  set leaves [dict create]
  set registers [port_registers]
  foreach register $registers {
    set pin [get_pins [string map {/ \\/} $register]/CLK]
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} { error "Touch-up: no clock arrival at $register/CLK" }
    set early 0.0
    dict for {corner time} [dict get $rising $name] {
      set early [expr {max($early, [sta::time_sta_ui [expr {[dict get $means $corner] - $time}]])}]
    }
    if {$early <= $lead} continue
    puts [format "Touch-up: %s/CLK %.1f ps before the mean clock arrival" $register $early]
    dict lappend leaves [[[sta::sta_to_db_pin $pin] getNet] getName] [get_full_name $pin]
  }
  set inserted 0
  dict for {net loads} $leaves {
    lassign [pins_centre $loads] x y
    set buffer ${prefix}_[incr inserted]
    insert_buffer -buffer_cell [lindex [get_lib_cells BUFx2_ASAP7_75t_L] 0] \
      -load_pins $loads -buffer_name $buffer -net_name ${buffer}_net \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
  puts "Touch-up: [llength $registers] port registers, $inserted clock buffers in front of early ones"
}
delay_early_clocks clk 30.0 port_clock

# Slew on long wires, by the ECO stage's patch. This session reads the same
# slews as sign-off, so the margin is 5 ps instead of the ECO stage's 40.
patch_slew 320 5 touchup_slew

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
# margin at every corner, each delay cell checked against setup at SS.
set left [repair_hold_by_patch touchup_hold 4]
report_stage touchup_repaired

set moved [legalize_changed]
set nets [unroute_changed]
puts "Touch-up: nets routed again: [lsort [lmap net $nets { $net getName }]]"
puts [format "Touch-up: %d cells new or moved, %d nets to route again, %d hold ends left" $moved [llength $nets] $left]

# Only the nets that lost their wires are routed again, globally on the
# resistance-aware call of flow/steps.tcl as in the ECO stage, then in
# detail from their guides beside the wires that stay.
route_global -end_incremental -congestion_report_file $build/reports/congestion_touchup.rpt -verbose
global_connect

# Detailed route of the changed nets
# The router's first three iterations route only the nets without wires
# and keep every other wire (its incremental mode); later ones rip up
# whatever lies near a marker. In this stage's first start on run p16 the
# router counted thousands of markers away from the changed nets (3,326 at
# 10% of its first iteration), so the route stops after those three
# iterations, and the repair iterations run in a session of their own
# (flow/reroute.tcl).
# Even so, the router stops on DRT-1231 at some pins of nets that keep
# their wires (on run p16 first the scan-enable pin of g_group[1]'s pass-2
# lane 1 old_state[0][6], at every start). The net of each such pin then
# loses its wires and is routed again from its guide, and the route starts
# again. Pin access runs once ahead of the starts, and its result is kept
# in the database for all of them.
set_thread_count 8
pin_access
route_restarting [list detailed_route -no_pin_access -output_drc $build/reports/touchup_drc.rpt -droute_end_iter 2 -verbose 1] 15 Touch-up
check_antennas -report_file $build/reports/touchup_antennas.rpt

save_stage touchup
