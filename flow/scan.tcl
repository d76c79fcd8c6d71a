# Scan: flop swap, global placement, and 16 chains stitched by placement

source flow/common.tcl
load_stage pdn

set db [ord::get_db]
set block [ord::get_db_block]
set chains 16

# Swap every flop for its scan twin
# SDFHx1..x3 match DFFHQNx1..x3 in drive and both have only QN. The scan
# flop keeps the flop's lane fence, and its scan enable comes straight from
# the port. Scan inputs stay open until the chains are stitched.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    error "[$inst getName]: no scan twin for [$master getName]"
  }
  set name [$inst getName]
  set nets [lmap pin {CLK D QN} { [$inst findITerm $pin] getNet }]
  set group [$inst getGroup]
  $inst rename ${name}_swapped
  set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  odb::dbInst_destroy $inst
  if {$group ne "NULL"} { $group addInst $scan_inst }
  foreach pin {CLK D QN} net $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan flops: $swapped"

# Synthesis buffers out, port buffers in
remove_buffers
buffer_ports
global_connect

# Global placement
# The placer counts every placement blockage into the fixed area of each
# lane fence, wherever the blockage lies, which drives the fences' density
# below zero. The monitor keep-out is therefore lifted for global placement
# and restored before anything is legalized.
set lifted {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend lifted [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage getMaxDensity] [$blockage isSoft]]
  odb::dbBlockage_destroy $blockage
}
global_placement -timing_driven -routability_driven -density 0.62
foreach entry $lifted {
  lassign $entry x0 y0 x1 y1 density soft
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setMaxDensity $density
  if {$soft} { $blockage setSoft }
}

# The lane fences guide global placement only. Legalization inside them
# stopped on cells that stood well within their own fence (DPL-0017), so
# they are lifted here, and legalization keeps each cell close to where
# global placement put it.
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }
estimate_parasitics -placement

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Chain columns
# The flops are split by x into 16 columns of equal count. Each chain climbs
# the west half of its column and comes back down the east half, so both
# ends lie near the south edge, where its ports are.
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
set dbu [[$db getTech] getDbUnitsPerMicron]
set band [expr {2 * $dbu}]
set core_bottom [[$block getCoreArea] yMin]
set port_buffer [$db findMaster BUFx4_ASAP7_75t_L]
set chain_report [open $build/reports/scan_chains.txt w]

set port_x 0.0
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set column [lrange $flops $first $last]
  set middle [expr {[llength $column] / 2}]
  set west [lrange $column 0 [expr {$middle - 1}]]
  set east [lrange $column $middle end]

  # Within a half, rows of flops 2 um high are visited in alternating x order.
  set order {}
  foreach {half direction} [list $west increasing $east decreasing] {
    set rows [dict create]
    foreach flop $half { dict lappend rows [expr {[lindex $flop 2] / $band}] $flop }
    set keys [lsort -integer [dict keys $rows]]
    if {$direction eq "decreasing"} { set keys [lreverse $keys] }
    set flip 0
    foreach key $keys {
      set row [lsort -integer -index 1 [dict get $rows $key]]
      if {$flip} { set row [lreverse $row] }
      set flip [expr {!$flip}]
      foreach flop $row { lappend order [lindex $flop 0] }
    }
  }

  # Scan-in port to the first flop, through a port buffer
  set x [expr {([lindex $flops $first 1] + [lindex $flops $last 1]) / 2}]
  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set head NULL
  foreach iterm [$in_net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set head [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if {$head eq "NULL"} {
    set head [odb::dbNet_create $block "scan_in_$chain"]
    set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect $in_net
    [$buffer findITerm Y] connect $head
    $buffer setLocation $x $core_bottom
    $buffer setPlacementStatus PLACED
  }
  [[lindex $order 0] findITerm SI] connect $head

  # Flop to flop
  set previous [lindex $order 0]
  foreach inst [lrange $order 1 end] {
    [$inst findITerm SI] connect [output_net $previous]
    set previous $inst
  }

  # Last flop to the scan-out port, through a port buffer
  # The RTL drives the port with a constant. A constant driver left without
  # loads goes.
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [$out_net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set constant [$input getNet]
    $input disconnect
  } else {
    set constant $out_net
    if {$driver ne "NULL"} { $driver disconnect }
    set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation [expr {$x + 960}] $core_bottom
    $buffer setPlacementStatus PLACED
    set input [$buffer findITerm A]
  }
  $input connect [output_net $previous]
  foreach tie [lsort -unique [lmap iterm [$constant getITerms] { $iterm getInst }]] {
    if {![string match TIE* [[$tie getMaster] getName]]} continue
    set tie_net [[$tie getFirstOutput] getNet]
    if {$tie_net eq "NULL" || [$tie_net getITermCount] == 1} {
      odb::dbInst_destroy $tie
    }
  }

  # Ports at the column's foot, at least 2 um from the previous chain's
  set x_um [expr {max(double($x) / $dbu, $port_x + 2.0)}]
  set port_x [expr {$x_um + 0.48}]
  place_pin -pin_name "scan_in\[$chain\]" -layer M5 -location [list [expr {$x_um - 0.48}] 0] -pin_size {0.024 0.192} -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list [expr {$x_um + 0.48}] 0] -pin_size {0.024 0.192} -force_to_die_boundary
  puts $chain_report [format "chain %2d: %5d flops, x %.1f to %.1f um" $chain [llength $order] \
    [expr {double([lindex $flops $first 1]) / $dbu}] [expr {double([lindex $flops $last 1]) / $dbu}]]
}
close $chain_report
write_scan_chains $build/scan_chains.txt

# Legal placement
# Global placement alone leaves cells over the monitor keep-out, which only
# legalization clears.
detailed_placement -max_displacement {60 30}
global_connect

save_stage scan
