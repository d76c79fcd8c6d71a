# Steps of a timing ECO on a routed database, shared by flow/eco.tcl and
# flow/touchup.tcl and sourced after flow/common.tcl and flow/steps.tcl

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

# Detailed routing, restarted when a pin has lost its access points
# (DRT-1231): the nets of every such pin in the attempt's log lose their
# wires too, at most five times (flow/eco.tcl says why).
proc route_detailed_restarting {drc_report} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    set route_log ""
    if {![catch {tee -variable route_log [list route_detailed $drc_report]} message]} break
    set pins [lsort -unique [regexp -all -inline -- {DRT-1231\] Pin \S+ does not have access point} $route_log]]
    if {$attempt > 5 || [llength $pins] == 0} {
      error $message
    }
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
      puts "ECO: the router found no access to $pin; its net is routed again (attempt [expr {$attempt + 1}])"
    }
    if {$destroyed == 0} { error $message }
  }
}
