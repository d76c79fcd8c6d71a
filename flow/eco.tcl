# ECO on the routed database
# The setup and hold misses that are left after detailed routing are timed
# on extracted parasitics and mended by sizing and buffering. Only the cells
# that change move, and only the nets on their pins get new guides; the
# detailed route then starts again from all the guides.

# Every corner of sign-off is loaded: on run p12 as routed, sign-off read
# hold at TT (-18.5 ps) worse than at FF (-17.0 ps) on a scan input.
set ::env(CORNERS) {slow typical fast}
source flow/common.tcl
source flow/steps.tcl
source flow/eco_steps.tcl

# Extracted parasitics, then the constraints
# The SDC is read after the SPEF, so that the port budgets count from the
# register nearest the mean clock arrival on the extracted layout, as in
# sign-off. On run p12 the routed layout's SDC still named the reference
# register chosen on placement estimates after the tree, and sign-off, which
# chose another, read -17.0 ps of hold at FF from scan_in[13].
# Every net first gets parasitics estimated from placement, and the SPEF
# then replaces them on the routed nets, so that a net that a repair changes
# is estimated again from placement. On run p13 the repairs read the nets
# that they had changed with no wire at all (EST-0027), passed with +10.6 ps,
# and the routed result read -757.1 ps on a net of 105.7 fF to a new buffer.
# Estimates from the global routes stop repair_design here (RSZ-0074), since
# the guides read back from the database miss some pins.
load_routed route $build/route.spef

# Port budgets as sign-off reads them at each corner
# With three corners loaded, the SDC's reference register is the one whose
# arrival lies nearest the mean at all of them together, while sign-off,
# with one corner loaded, takes the register nearest that corner's mean, so
# the two can differ. Here each corner's own reference is found as sign-off
# finds it, and the SDC's port delays of this session are moved by the
# worst difference over the corners in the direction that makes each check
# at least as strict as sign-off's: input hold and output setup by a
# reference that arrives later than sign-off's, input setup and output hold
# by one that arrives earlier. The numbers are the SDC's own, read from its
# lines with the reference words.
proc align_port_budgets {clock_name} {
  global sdc_file
  set chosen [array names ::clock_arrival::chosen $clock_name,*]
  if {[llength $chosen] != 1} {
    error "ECO: expected one reference register for $clock_name, found [llength $chosen]"
  }
  set reference $::clock_arrival::chosen([lindex $chosen 0])
  lassign [::clock_arrival::measure $clock_name] name pins means
  set nearest [dict map {corner mean} $means { list inf "" }]
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $clock_name]} continue
    dict for {corner time} [dict get $rising $clock_name] {
      set off [expr {abs($time - [dict get $means $corner])}]
      if {$off < [lindex [dict get $nearest $corner] 0]} {
        dict set nearest $corner [list $off $time [sta::get_full_name $pin]]
      }
    }
  }
  set ours [dict get [::clock_arrival::at_vertex [lindex [$reference vertices] 0] rise 1] $clock_name]
  set later 0.0
  set earlier 0.0
  dict for {corner entry} $nearest {
    lassign $entry off time pin
    set diff [sta::time_sta_ui [expr {[dict get $ours $corner] - $time}]]
    puts [format "ECO: reference at %s: %s %+.1f ps from sign-off's %s" $corner \
      [sta::get_full_name $reference] $diff $pin]
    set later [expr {max($later, $diff)}]
    set earlier [expr {max($earlier, -$diff)}]
  }
  set adjust [dict create input,max $earlier input,min [expr {-$later}] \
                output,max $later output,min [expr {-$earlier}]]
  set file [open $sdc_file]
  set lines [split [read $file] "\n"]
  close $file
  set count 0
  foreach line $lines {
    if {![regexp {^set_(input|output)_delay \{\*\}\$outside -(min|max) (\S+) (.+)$} $line -> kind side value ports]} continue
    set_${kind}_delay -clock $clock_name -reference_pin $reference -$side \
      [expr {$value + [dict get $adjust $kind,$side]}] [uplevel #0 [list subst $ports]]
    incr count
  }
  if {$count == 0} { error "ECO: no port delay found in $sdc_file" }
  puts [format "ECO: %d port delays moved: inputs max %+.1f min %+.1f ps, outputs max %+.1f min %+.1f ps" \
    $count $earlier [expr {-$later}] $later [expr {-$earlier}]]
}
align_port_budgets clk
report_stage eco_before

set block [ord::get_db_block]
snapshot_routed

# Slew and capacitance first. On run p5's global-route database four
# posterior registers of pass 2 saw 647 to 882 ps of slew at their data
# pins, on wires of about 210 um: none were over the limit after that
# stage's electrical repair, and these were after its timing repairs and
# reroutes.
repair_design

# Slew on long wires, with a margin of 40 ps under the limit
patch_slew 320 40 eco_slew

# Setup with scan_en at 0, as after the tree (flow/steps.tcl). Buffer
# removal is left out, since it stopped the incremental global route on run
# p5's routed database (GRT-0703, no segment at the pin position). Sizing may turn the
# delay cells of earlier hold repairs on long paths into buffers.
# A margin of 10 ps covers the nets that the router takes again: on run p8
# this repair ended at +1.0 ps before any new wire was drawn.
repair_setup_functional -skip_buffer_removal -setup_margin 10

# Hold with scan_en free, by the hold patch (flow/steps.tcl), which
# checks setup at SS after each step, in up to four rounds
repair_hold_by_patch eco_hold 4
report_stage eco_repaired

# Only new and resized cells are legalized, and every other placed cell is
# locked in place meanwhile. They keep a site free on each side, so that no
# routed cell gets a new neighbour beside its pins, which can take their
# access points: on run p5 the router stopped on a register's scan-enable
# pin that had none left (DRT-1231). The nets whose pins changed, and the
# nets on the pins of each new, resized or moved cell, lose their wires and
# get new guides.
set cells [legalize_changed]
set nets [unroute_changed]
puts [format "ECO: %d cells new, resized or moved; %d nets to route again" $cells [llength $nets]]
# Only the nets that lost their wires are routed again globally, and
# resistance-aware as in the global-route stage, so that a long critical net
# keeps the upper layers that its first route gave it. On run p13 the plain
# incremental route took a net of twelve loads from M5 and M6 to M2 and M3
# (98.7 fF), and a path through it read -670.2 ps as routed. The call is
# flow/steps.tcl's resistance-aware route, ending the incremental one.
route_global -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt -verbose
set layers [dict create]
foreach net $nets {
  foreach guide [$net getGuides] { dict incr layers [[$guide getLayer] getName] }
}
puts "ECO: guides of the nets routed again, by layer: [lsort -stride 2 $layers]"
global_connect

# Every signal wire is then taken off and detailed routing starts again
# from the guides, the unchanged nets' guides as the global-route stage left
# them. On run p8's routed database the incremental detailed route of only
# the 1,567 changed nets (after restarts on DRT-1231 at three untouched
# scan-enable pins) ended its ten iterations at 5,619 violations, 2,979 of
# them shorts, against 266 after that layout's first detailed route, and
# fell by only 342 over its last nine iterations.
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO: the wires of $destroyed signal nets are taken off; detailed routing starts from the guides"

# The ECO runs beside sign-off runs, so it takes eight cores; the count is
# fixed, so the result repeats.
# A pin that has lost its access points stops the router (DRT-1231). The
# nets of every such pin in the attempt's log then lose their wires too, and
# the router starts again, six starts at most. On run p8's routed database
# the second attempt of this stage named two pins and the restart took only
# the first, so the third stopped on the other.
set_thread_count 8
route_restarting [list route_detailed $build/reports/eco_drc.rpt] 6 ECO
check_antennas -report_file $build/reports/eco_antennas.rpt

save_stage eco
