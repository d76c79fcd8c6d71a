# Clock tree, with the SRAM clock pins hung on the register tree

source flow/common.tcl
load_stage clone

set block [ord::get_db_block]

# SRAM clock pins off the tree
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers. They are hung on the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend macro_clocks [list $pin [$pin getNet]]
  $pin disconnect
}

# Clock gates split by location
# A gate whose registers lie far apart gets a copy for each group of them
# that fits in a 40 um square, on the same enable, placed at the group's
# centre. The tree builder then balances every copy as one sink, instead of
# stringing long leaves below one gate (on run p2 the rotator gates' 64
# registers spread over 126 ps, after leaf buffering).
proc split_groups {sinks limit} {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) <= $limit || [llength $sinks] < 2} { return [list $sinks] }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_groups [lrange $sorted $half end] $limit]]
}

set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set split_count 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
  set groups [split_groups $sinks [expr {40 * $dbu}]]
  set copy 0
  foreach group [lrange $groups 1 end] {
    incr copy
    set gate [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split_$copy]
    foreach pin {CLK ENA SE} { [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet] }
    set net [odb::dbNet_create $block [$output getName]_split_$copy]
    $net setSigType CLOCK
    [$gate findITerm GCLK] connect $net
    set x 0
    set y 0
    foreach sink $group {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $net
      incr x [lindex $sink 1]
      incr y [lindex $sink 2]
    }
    $gate setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $gate setPlacementStatus PLACED
    incr split_count
  }
}
puts "Clock gate copies: $split_count"

# Clock gates sized by their registers
# The tree builder adds no buffer below a gate with a few dozen registers,
# so the gate drives them alone. On run p2, 32 to 64 registers behind an
# ICGx1 saw up to 219 ps of clock slew at SS.
set db [ord::get_db]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set sinks [expr {[[[$inst findITerm GCLK] getNet] getITermCount] - 1}]
  if {$sinks <= 8} {
    set size 2
  } elseif {$sinks <= 24} {
    set size 3
  } elseif {$sinks <= 48} {
    set size 4
  } else {
    set size 5
  }
  $inst swapMaster [$db findMaster ICGx${size}_ASAP7_75t_L]
}
detailed_placement -max_displacement {60 30}

# Tree
# The trunks get no wide-spacing rule: at global route each such rule was
# dropped again for congestion, one net per round of rerouting.
clock_tree_synthesis \
  -apply_ndr none \
  -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -balance_levels \
  -repair_clock_nets

# SRAM clock pins onto the register tree
# Each pin gets a copy of the nearest leaf buffer that drives registers,
# driven from that buffer's own input, so that the macro sits as many
# buffers down the tree as the registers beside it. A leaf that drives
# clock gates is one gate and its branch short of the registers: on run p3
# the macros hung on such leaves were clocked up to 75 ps before the
# register mean at SS. Long wires to the copies are buffered again, and
# those buffers clocked the SRAMs 2.0 to 56.6 ps after the register mean
# (run p4), which left hold misses of up to 25.8 ps at the posterior SRAMs'
# write data after repair. The copy is therefore driven from one level
# higher, the input of the leaf's own driver where that is a buffer, and
# the wire buffers take that level's place. A copy placed beside its leaf
# instead left the arrivals as they were and raised the SRAM clock slew
# from 27 to 84 ps at SS.
proc leaf_buffers {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
    set output [[$inst getFirstOutput] getNet]
    if {$output eq "NULL"} continue
    set below [leaf_buffers $output]
    if {[llength $below]} {
      lappend leaves {*}$below
    } else {
      foreach load [$output getITerms] {
        set sink [[$load getInst] getMaster]
        if {[$load isInputSignal] && [regexp {^(DFF|SDF)} [$sink getName]]} {
          lappend leaves $inst
          break
        }
      }
    }
  }
  return $leaves
}

foreach entry $macro_clocks {
  lassign $entry pin root
  set macro [$pin getInst]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance ""
  foreach buffer [leaf_buffers $root] {
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  set name [string map {. _ / _} [$macro getName]]
  set source [[$best findITerm A] getNet]
  set driver [$source getFirstOutput]
  set level leaf
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set source [[[$driver getInst] findITerm A] getNet]
    set level parent
  }
  set copy [odb::dbInst_create $block [$best getMaster] clkbuf_$name]
  [$copy findITerm A] connect $source
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$copy findITerm Y] connect $net
  $pin connect $net
  $copy setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $copy setPlacementStatus PLACED
  puts [format "%s clock from a copy of %s, which stood %.1f um away, driven from the input of the %s" [$macro getName] [$best getName] [expr {$best_distance / 1000.0}] $level]
}

# Long clock wires
# Clock wires that the tree builder leaves longer than 60 um are buffered.
# Before the clock gates were split, the write buffer's leaves spanned up to
# 127 um and saw 219 ps of clock slew at SS.
repair_clock_nets -max_wire_length 60

# Constraints on the built tree
# Port budgets now count from the registers' mean clock arrival.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
report_cts -out_file $build/reports/tree_cts.rpt
report_stage tree
save_stage tree

