# Steps of a timing ECO on a routed database, shared by flow/eco.tcl,
# flow/touchup.tcl and flow/reroute.tcl and sourced after flow/common.tcl

# The routed database and its extracted parasitics, then the constraints
# Every corner of sign-off is loaded (flow/eco.tcl says why). Every net
# first gets parasitics estimated from placement, and the SPEF then replaces
# them on the routed nets, so that a net that a repair changes is estimated
# again from placement instead of having no wire.
proc load_routed {stage spef} {
  global build sdc_file dont_use corners
  read_db $build/$stage.odb
  set_dont_use $dont_use
  apply_parasitic_settings
  route_global_incremental start
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $sdc_file
}

# Master and location of each cell, and the pins of each signal net, as
# routed
proc snapshot_routed {} {
  global routed connections
  set block [ord::get_db_block]
  set routed [dict create]
  foreach inst [$block getInsts] {
    dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set connections [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set connections [$net getName] [net_pins $net]
  }
}

proc changed {inst} {
  global routed
  set name [$inst getName]
  expr {![dict exists $routed $name] ||
        [dict get $routed $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]}
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
  return [lsort $pins]
}

# Only new and resized cells are legalized, with a site free on each side,
# while every other placed cell is locked (flow/eco.tcl says why).
proc legalize_changed {} {
  set locked {}
  set moving {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[changed $inst]} {
      lappend moving $inst
    } else {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {[llength $moving]} {
    set moving_cells [lmap inst $moving { get_cells [string map {/ \\/} [$inst getName]] }]
    set_placement_padding -instances $moving_cells -left 1 -right 1
    legalize
    set_placement_padding -instances $moving_cells -left 0 -right 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  return [llength $moving]
}

# The nets whose pins changed, and the nets on the pins of each new,
# resized or moved cell, lose their wires. Returns those nets.
proc unroute_changed {} {
  global connections
  set block [ord::get_db_block]
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
      dict set nets $name $net
    }
  }
  foreach inst [$block getInsts] {
    if {![changed $inst]} continue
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
  return [dict values $nets]
}

# Detailed routing, started again when a pin has lost its access points
# (DRT-1231): the net of every such pin in the start's log loses its wires
# too and is routed again from its guide. The route starts at most
# $starts times.
proc route_restarting {command starts label} {
  set block [ord::get_db_block]
  for {set start 1} {1} {incr start} {
    set route_log ""
    if {![catch {tee -variable route_log $command} message]} break
    set pins [lsort -unique [regexp -all -inline -- {DRT-1231\] Pin \S+ does not have access point} $route_log]]
    if {$start >= $starts || [llength $pins] == 0} { error $message }
    set destroyed 0
    foreach line $pins {
      regexp {Pin (\S+) does not} $line -> pin
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL"} { set iterm [$block findITerm [string map {\\ ""} $pin]] }
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error $message }
      set wire [[$iterm getNet] getWire]
      if {$wire eq "NULL"} continue
      odb::dbWire_destroy $wire
      incr destroyed
      puts "$label: no access to $pin at start $start; [[$iterm getNet] getName] is routed again"
    }
    if {$destroyed == 0} { error $message }
  }
  puts "$label: detailed route ended at start $start"
}

# Mean location of a list of pins, in database units
proc pins_centre {names} {
  set x 0.0
  set y 0.0
  foreach name $names {
    lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] found xi yi
    set x [expr {$x + $xi / double([llength $names])}]
    set y [expr {$y + $yi / double([llength $names])}]
  }
  return [list $x $y]
}

# repair_design judges each net by its own wire estimate, not by the
# extracted one, so a net that detailed routing took low over a long way
# keeps its slew. On run p12 as routed, five of rotator 3's pass-1 copy
# registers saw 887 ps at the end of a net of 60 fF of wire from a BUFx16f
# 130 um away, and repair_design left it. Each load over the limit less a
# margin is then driven by a new buffer halfway between the net's
# driver and those loads. Clock nets are left to the tree.
proc patch_slew {limit margin prefix} {
  set_max_transition [expr {$limit - $margin}] [current_design]
  tee -variable text -quiet {report_check_types -max_slew -violators}
  set_max_transition $limit [current_design]
  set loads [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} continue
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if {[$iterm getIoType] ne "INPUT"} continue
    set net [$iterm getNet]
    if {[$net getSigType] eq "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
    dict lappend loads [$net getName] $name
  }
  set inserted 0
  dict for {net_name names} $loads {
    set net [[ord::get_db_block] findNet $net_name]
    lassign [[$net getFirstOutput] getAvgXY] found x0 y0
    lassign [pins_centre $names] x y
    set buffer ${prefix}_[incr inserted]
    insert_buffer -buffer_cell [lindex [get_lib_cells BUFx4_ASAP7_75t_L] 0] \
      -load_pins $names -buffer_name $buffer -net_name ${buffer}_net \
      -location [list [expr {($x0 + $x) / 2000.0}] [expr {($y0 + $y) / 2000.0}]]
  }
  puts [format "Slew patch: %d nets with loads over %.0f ps, %d buffers" [dict size $loads] [expr {$limit - $margin}] $inserted]
}
