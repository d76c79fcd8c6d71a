# Register cloning after placement
# A register may drive at most 24 loads, counted through buffers and
# inverters. Each register above that is copied, its loads split among the
# copies by location, and the clone list records the placed slack that
# called for it.

source flow/common.tcl
load_stage place
estimate_parasitics -placement

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]
set limit 24

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

proc drives_port {inst} {
  set net [[$inst getFirstOutput] getNet]
  return [expr {$net ne "NULL" && [$net getBTermCount] > 0}]
}

# Loads of a net through buffers and inverters
# Each load is {iterm parity}. Port buffers count as loads, so that every
# port keeps its buffer.
proc fanout_tree {net parity loads_name repeaters_name} {
  upvar $loads_name loads $repeaters_name repeaters
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst] && ![drives_port $inst]} {
      lappend repeaters $inst
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        fanout_tree $output [expr {$parity ^ [is_inverter $inst]}] loads repeaters
      }
    } else {
      lappend loads [list $iterm $parity]
    }
  }
}

proc is_chain_link {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} { return 1 }
  set inst [$iterm getInst]
  if {![drives_port $inst]} { return 0 }
  return [string match scan_out* [[[[$inst getFirstOutput] getNet] get1stBTerm] getName]]
}

proc location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Recursive bisection into groups of near-equal size
proc split_loads {loads parts} {
  if {$parts == 1} { return [list $loads] }
  set xs [lmap load $loads { lindex [location [lindex $load 0]] 0 }]
  set ys [lmap load $loads { lindex [location [lindex $load 0]] 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed [lsort -integer -index 0 [lmap load $loads { list [lindex [location [lindex $load 0]] $axis] $load }]]
  set sorted [lmap item $keyed { lindex $item 1 }]
  set west [expr {$parts / 2}]
  set cut [expr {[llength $sorted] * $west / $parts}]
  return [concat \
    [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $west] \
    [split_loads [lrange $sorted $cut end] [expr {$parts - $west}]]]
}

proc sta_pin {inst pin} {
  return [get_pins [string map {/ \\/} [$inst getName]]/$pin]
}

proc free_name {name} {
  set index 1
  while {[$::block findInst ${name}_clone$index] ne "NULL"} { incr index }
  return ${name}_clone$index
}

# Registers above the limit
proc wide_registers {} {
  global block limit
  set wide {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} continue
    set loads {}
    set repeaters {}
    fanout_tree $net 0 loads repeaters
    if {[llength $loads] > $limit} {
      lappend wide [list $inst $loads $repeaters [get_property [sta_pin $inst QN] slack_max]]
    }
  }
  return $wide
}

# One register and its copies
# The chain successor follows the last copy, so every copy keeps one load
# free for it. Loads behind an inverter get an inverter of their own copy.
proc clone_register {entry} {
  global block limit clone_list inverter_master
  lassign $entry inst loads repeaters slack
  set name [$inst getName]
  set master [$inst getMaster]
  set output [[$inst findITerm QN] getNet]

  set successor {}
  set functional {}
  foreach load $loads {
    if {[is_chain_link [lindex $load 0]]} {
      set successor $load
    } else {
      lappend functional $load
    }
  }
  set parts [expr {int(ceil([llength $functional] / double($limit - 1)))}]
  set groups [split_loads $functional $parts]

  foreach load $loads { [lindex $load 0] disconnect }
  foreach repeater [lsort -unique $repeaters] {
    set net [[$repeater getFirstOutput] getNet]
    odb::dbInst_destroy $repeater
    if {$net ne "NULL" && $net ne $output && [$net getITermCount] == 0 && [$net getBTermCount] == 0} {
      odb::dbNet_destroy $net
    }
  }

  set previous ""
  foreach group $groups {
    if {$previous eq ""} {
      set copy $inst
      set net $output
    } else {
      set copy [odb::dbInst_create $block $master [free_name $name]]
      foreach pin {CLK D SE} {
        set pin_net [[$inst findITerm $pin] getNet]
        if {$pin_net ne "NULL"} { [$copy findITerm $pin] connect $pin_net }
      }
      set net [odb::dbNet_create $block [$copy getName]_q]
      [$copy findITerm QN] connect $net
      [$copy findITerm SI] connect [[$previous findITerm QN] getNet]
      puts $clone_list [format "%s %s %d %.1f" [$copy getName] $name [llength $loads] $slack]
    }

    set xs [lmap load $group { lindex [location [lindex $load 0]] 0 }]
    set ys [lmap load $group { lindex [location [lindex $load 0]] 1 }]
    set x [expr {round(([tcl::mathop::+ {*}$xs]) / [llength $xs])}]
    set y [expr {round(([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
    if {$copy ne $inst} {
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
    }

    set inverted {}
    foreach load $group {
      lassign $load iterm parity
      if {$parity} { lappend inverted $iterm } else { $iterm connect $net }
    }
    if {[llength $inverted]} {
      set inverter [odb::dbInst_create $block $inverter_master [$copy getName]_inverter]
      set inverted_net [odb::dbNet_create $block [$copy getName]_qn]
      [$inverter findITerm A] connect $net
      [$inverter findITerm Y] connect $inverted_net
      $inverter setLocation $x $y
      $inverter setPlacementStatus PLACED
      foreach iterm $inverted { $iterm connect $inverted_net }
    }
    set previous $copy
  }
  if {[llength $successor]} {
    [lindex $successor 0] connect [[$previous findITerm QN] getNet]
  }
}

set clone_list [open $build/clones.txt w]
puts $clone_list "# Register clones of $design after placement, written by flow/clone.tcl"
puts $clone_list "# clone original loads_of_original placed_slack_ps"
set inverter_master [$db findMaster INVx2_ASAP7_75t_L]

# Rounds
# A copy adds a load to whatever drives its data input, which can push
# that register over the limit in turn, so the search repeats until no
# register is left above it.
for {set round 1} {$round <= 6} {incr round} {
  set wide [wide_registers]
  puts "Round $round: [llength $wide] registers above $limit loads"
  if {![llength $wide]} break
  foreach entry $wide { clone_register $entry }
  estimate_parasitics -placement
}
if {[llength $wide]} { error "[llength $wide] registers still drive more than $limit loads" }
close $clone_list
global_connect
write_scan_chains $build/scan_chains.txt

# Buffers and legal places for the new nets
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement {60 30}
optimize_mirroring
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_gate_cloning
detailed_placement -max_displacement {60 30}
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage clone
save_stage clone
