# Floorplan: outline, macros, pins, monitor keep-out and tap cells

source flow/common.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_verilog $netlist
link_design $design
read_sdc $sdc_file

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} { return [expr {double($value) / $::dbu}] }

# Outline
# The block's hand-off outline is fixed: 396.90 x 264.60 um, frozen with the
# RTL (a 3:2 die whose core held the synthesized cells and the SRAMs at 50%
# when the RTL was frozen). The core margin is eight rows, so both die sides
# stay on the site grid. The starting utilization is printed for the record.
set width 396.90
set height 264.60
set margin 2.16
set row 0.27
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Outline: cells %.0f um2, macros %.0f um2, die %.3f x %.3f um, core utilization %.1f%%" \
  $cell_area $macro_area $width $height \
  [expr {100 * ($cell_area + $macro_area) / (($width - 2 * $margin) * ($height - 2 * $margin))}]]

initialize_floorplan \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]

# Macros by instance name
proc find_macro {pattern} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} { return $inst }
  }
  error "no macro matches $pattern"
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Check-state column on the east edge
# C0 sits in the north-east corner and C1 below it, mirrored so that both
# read ports (the lower third of an unmirrored macro) meet at the lane band.
set check_even [find_macro {u_c0[./]u_macro$}]
set check_odd [find_macro {u_c1[./]u_macro$}]
lassign [macro_size $check_even] check_width check_height
set check_x [expr {$core_right - $check_width}]

# A macro's top edge is taken down to the row grid, since placement snaps
# the origin to it and would otherwise push the macro past the core.
proc below_top {height} {
  global core_top core_bottom row
  return [expr {$core_bottom + $row * floor(($core_top - $height - $core_bottom) / $row + 1e-6)}]
}
set gap 1.0
put_macro $check_even $check_x [below_top $check_height] R0
put_macro $check_odd $check_x [below_top [expr {2 * $check_height + $gap}]] MX

# Posterior row along the north edge
# Three mirrored pairs, each pair's pins facing a shared channel. The row
# starts at the west edge and ends 24 um short of the check-state pins.
# The channels take the remaining width: besides about a thousand signals
# and the SRAM inputs' hold buffers, each holds its planes' read registers
# and rotators, which feed the whole lane band below.
set check_mouth 24.0
set planes {}
for {set k 0} {$k < 6} {incr k} { lappend planes [find_macro "u_p${k}\[./\]u_macro\$"] }
lassign [macro_size [lindex $planes 0]] plane_width plane_height
set row_end [expr {$check_x - $check_mouth}]
set channel [expr {($row_end - $core_left - 6 * $plane_width - 2 * $gap) / 3}]
if {$channel < 26.0} { error [format "posterior channels of %.1f um are too narrow" $channel] }
set plane_y [below_top $plane_height]
set x $core_left
for {set pair 0} {$pair < 3} {incr pair} {
  put_macro [lindex $planes [expr {2 * $pair}]] $x $plane_y MY
  set x [expr {$x + $plane_width + $channel}]
  put_macro [lindex $planes [expr {2 * $pair + 1}]] $x $plane_y R0
  set x [expr {$x + $plane_width + $gap}]
}
puts [format "Posterior channels: %.2f um" $channel]

# Decoded bits in the south-east corner, histograms in the south-west
set decoded [find_macro {u_d[./]u_macro$}]
lassign [macro_size $decoded] decoded_width decoded_height
put_macro $decoded [expr {$core_right - $decoded_width}] $core_bottom R0
set histogram [find_macro {u_h[./]u_macro$}]
lassign [macro_size $histogram] histogram_width histogram_height
put_macro $histogram $core_left $core_bottom MY

# Monitor keep-out
# The chip's process and thermal monitor takes a 15 um square centred 40%
# of the width from the west edge and a third of the height up. No cells,
# and no wires on M1 to M4.
set keep_x [expr {0.4 * $width}]
set keep_y [expr {$height / 3.0}]
set keep_box [lmap value [list [expr {$keep_x - 7.5}] [expr {$keep_y - 7.5}] [expr {$keep_x + 7.5}] [expr {$keep_y + 7.5}]] {
  expr {round($value * $dbu)}
}]
odb::dbBlockage_create $block {*}$keep_box
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keep_box
}

# Rows are split around the keep-out so that neither rails nor tap cells
# enter it.
lassign $keep_box keep_x0 keep_y0 keep_x1 keep_y1
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keep_y0 || [$box yMin] >= $keep_y1} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  odb::dbRow_destroy $row
  set west_sites [expr {($keep_x0 - $x0) / $site_width}]
  set east_x [expr {$x0 + $site_width * int(ceil(double($keep_x1 - $x0) / $site_width))}]
  set east_sites [expr {($x1 - $east_x) / $site_width}]
  odb::dbRow_create $block ${name}_west $site $x0 $y0 $orient HORIZONTAL $west_sites $site_width
  odb::dbRow_create $block ${name}_east $site $east_x $y0 $orient HORIZONTAL $east_sites $site_width
}

# Lane band
# Each lane group (eight lanes) gets a fence of its own, group g west to east,
# between the keep-out and the posterior row. A group holds the registers
# named after it and the logic whose loads all lie in it. Registers that
# feed several groups, such as the shared sign rows, count as outside, and
# so does their logic, as do the rotators above.
proc name_group {inst} {
  if {[regexp {g_group\\?\[(\d+)\\?\]\.u_pass[12]\.} [$inst getName] -> group]} { return $group }
  return -1
}

# The groups that an instance's outputs reach through logic, with -1 for
# anything outside the groups
proc reached {inst} {
  global reach register_group
  set id [$inst getId]
  if {[info exists reach($id)]} { return $reach($id) }
  set reach($id) {}
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[$net getBTermCount]} { lappend found -1 }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set sink [$load getInst]
      set master [$sink getMaster]
      if {[$master isBlock]} {
        lappend found -1
      } elseif {[$master isSequential]} {
        lappend found [expr {[info exists register_group([$sink getId])] ? $register_group([$sink getId]) : -1}]
      } else {
        lappend found {*}[reached $sink]
      }
    }
  }
  set reach($id) [lsort -unique -integer $found]
  return $reach($id)
}

array set register_group {}
set registers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] isSequential]} {
    set register_group([$inst getId]) [name_group $inst]
    lappend registers $inst
  }
}
set shared {}
foreach inst $registers {
  set group $register_group([$inst getId])
  if {$group < 0} continue
  set others [lsearch -all -inline -not -exact [reached $inst] $group]
  if {[llength [lsearch -all -inline -not -exact $others -1]]} { lappend shared [$inst getId] }
}
foreach id $shared { set register_group($id) -1 }
array unset reach

set band_bottom [expr {$keep_y + 8.5}]
set band_top [expr {$plane_y - 1.0}]
set group_count 0
foreach inst $registers {
  set group [name_group $inst]
  if {$group >= $group_count} { set group_count [expr {$group + 1}] }
}
set band_width [expr {($row_end - $core_left) / $group_count}]
set fences {}
for {set g 0} {$g < $group_count} {incr g} {
  set x0 [expr {$core_left + $g * $band_width}]
  set region [odb::dbRegion_create $block lane_group_$g]
  odb::dbBox_create $region \
    [expr {round($x0 * $dbu)}] [expr {round($band_bottom * $dbu)}] \
    [expr {round(($x0 + $band_width) * $dbu)}] [expr {round($band_top * $dbu)}]
  $region setRegionType EXCLUSIVE
  lappend fences [odb::dbGroup_create $region lane_group_$g]
}
# A fence takes its registers first and then its logic, up to 70% of its
# area, so that the placer can always legalize it. The rest of the group's
# logic is placed freely, next to it.
set fence_area [expr {0.70 * $band_width * ($band_top - $band_bottom)}]
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master isSequential]} {
    set group [expr {[info exists register_group([$inst getId])] ? $register_group([$inst getId]) : -1}]
    if {$group < 0} continue
    lappend candidates [list 0 $group $inst]
  } else {
    set targets [reached $inst]
    if {[llength $targets] != 1 || [lindex $targets 0] < 0} continue
    lappend candidates [list 1 [lindex $targets 0] $inst]
  }
}
array set members {}
array set filled {}
foreach candidate [lsort -integer -index 0 $candidates] {
  lassign $candidate kind group inst
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {![info exists filled($group)]} { set filled($group) 0.0 }
  if {$filled($group) + $area > $fence_area} continue
  set filled($group) [expr {$filled($group) + $area}]
  [lindex $fences $group] addInst $inst
  incr members($group)
}
puts [format "Lane band: y %.1f to %.1f um, %d fences of %.1f um, %s cells each" \
  $band_bottom $band_top $group_count $band_width [join [lmap g [lsort -integer [array names members]] { set members($g) }] /]]

# Tap cells and row ends
tapcell \
  -distance 25 \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x 1.08 \
  -halo_width_y 1.08

# Pins
# West: the clock at mid-height; below the lane band, from north to south,
# the sample stream, reset and the level targets, which end just above the
# histogram macro. East: the decoded stream just north of the decoded-bit
# macro. South: one scan-in and scan-out pair per chain column, scan enable
# in the middle. Each bus keeps its bit order.
proc bus_ports {pattern} {
  set ports [get_ports $pattern]
  return [lsort -dictionary [lmap port $ports { get_name $port }]]
}

proc place_column {names x y0 step} {
  set y $y0
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.192 0.024} -force_to_die_boundary
    set y [expr {$y + $step}]
  }
}

set track 0.048
place_pin -pin_name clk -layer M4 -location [list 0 [expr {$track * round($height / 2 / $track)}]] -pin_size {0.192 0.024} -force_to_die_boundary
set west [concat smp_valid smp_kind smp_last [bus_ports smp_data*] smp_ready \
  rst_n tgt_valid [bus_ports tgt_index*] [bus_ports tgt_mean*]]
set west_top [expr {$track * floor(($band_bottom - 1.0) / $track)}]
set room [expr {$west_top - ($core_bottom + $histogram_height + 2.0)}]
set pitch [expr {min(12, floor($room / [llength $west] / $track)) * $track}]
if {$pitch < 0.24} { error [format "west pins need %.1f um below the lane band" [expr {0.24 * [llength $west]}]] }
place_column $west 0 $west_top [expr {-$pitch}]
puts [format "West pins: pitch %.3f um from %.3f um down" $pitch $west_top]

set decoded_top [expr {$core_bottom + $decoded_height}]
set east [concat dec_valid dec_kind dec_last [bus_ports dec_data*]]
place_column $east $width [expr {$track * ceil(($decoded_top + 2.0) / $track)}] [expr {8 * $track}]

set column [expr {($core_right - $core_left) / 16}]
for {set i 0} {$i < 16} {incr i} {
  set x [expr {$core_left + ($i + 0.5) * $column}]
  foreach {name offset} [list "scan_in\[$i\]" -0.48 "scan_out\[$i\]" 0.48] {
    place_pin -pin_name $name -layer M5 -location [list [expr {$x + $offset}] 0] -pin_size {0.024 0.192} -force_to_die_boundary
  }
}
place_pin -pin_name scan_en -layer M5 -location [list [expr {$width / 2}] 0] -pin_size {0.024 0.192} -force_to_die_boundary

# Constant drivers near their loads
repair_tie_fanout -separation 5 $tie_low
repair_tie_fanout -separation 5 $tie_high

save_stage floorplan
