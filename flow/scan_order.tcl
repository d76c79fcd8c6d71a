# Scan chains stitched again in clock tree order

# On run p2, chain neighbours hung on different branches of the tree, and
# with the derates on both clock paths 7,911 scan inputs missed hold at FF,
# by up to 155 ps. Here the registers are taken in the order in which a walk
# of the tree meets them, so that neighbours share a leaf buffer or a branch
# close above it, and the order is cut into chains of equal length. The
# ports, their buffers and the chain count stay as the scan stage left them.

set block [ord::get_db_block]

proc tree_cell {inst} {
  regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]
}

proc scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc distance {from x y} {
  expr {abs([lindex $from 0] - $x) + abs([lindex $from 1] - $y)}
}

# Walk below one clock net
# Branches and registers are visited nearest first, from wherever the walk
# last stopped.
proc walk_tree {net} {
  global walk_position walk_order
  set items {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    lassign [$inst getLocation] x y
    if {[scan_flop $inst] && $pin eq "CLK"} {
      lappend items [list flop $inst $x $y]
    } elseif {[tree_cell $inst] && ($pin eq "A" || $pin eq "CLK")} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} { lappend items [list branch $output $x $y] }
    }
  }
  while {[llength $items]} {
    set best 0
    set best_distance ""
    set index 0
    foreach item $items {
      set d [distance $walk_position [lindex $item 2] [lindex $item 3]]
      if {$best_distance eq "" || $d < $best_distance} {
        set best $index
        set best_distance $d
      }
      incr index
    }
    lassign [lindex $items $best] kind object x y
    set items [lreplace $items $best $best]
    if {$kind eq "flop"} {
      lappend walk_order $object
      set walk_position [list $x $y]
    } else {
      walk_tree $object
    }
  }
}

set clock_net [[$block findBTerm clk] getNet]
set walk_position [list 0 0]
set walk_order {}
walk_tree $clock_net

set flop_count 0
foreach inst [$block getInsts] {
  if {[scan_flop $inst]} { incr flop_count }
}
if {[llength $walk_order] != $flop_count} {
  error "the clock tree walk met [llength $walk_order] of $flop_count scan flops"
}

# Chain ends as the scan stage left them
# Each chain keeps the net into its first scan input and the pin that its
# last flop drives.
set chain_ports {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set first [chain_link [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  if {$first eq "" || [string match scan_out* $first]} { error "scan chain $chain has no first flop" }
  set head [[$first findITerm SI] getNet]
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [$out_net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "scan_out\[$chain\] has no port buffer"
  }
  set tail [[$driver getInst] findITerm A]
  set port_x [[[$block findBTerm "scan_in\[$chain\]"] getBBox] xMin]
  lappend chain_ports [list $chain $port_x $head $tail]
}
set chains [llength $chain_ports]

# Old links off
foreach inst $walk_order { [$inst findITerm SI] disconnect }
foreach entry $chain_ports { [lindex $entry 3] disconnect }

# New chains
# The walk is cut into equal parts, and the parts go to the chains in the
# order of their mean x, west to east, as do the chains' ports.
set count [llength $walk_order]
set parts {}
for {set part 0} {$part < $chains} {incr part} {
  set members [lrange $walk_order [expr {$part * $count / $chains}] [expr {($part + 1) * $count / $chains - 1}]]
  set sum 0.0
  foreach inst $members { set sum [expr {$sum + [lindex [$inst getLocation] 0]}] }
  lappend parts [list [expr {$sum / [llength $members]}] $members]
}
set parts [lsort -real -index 0 $parts]
set chain_ports [lsort -integer -index 1 $chain_ports]

foreach entry $chain_ports part $parts {
  lassign $entry chain port_x head tail
  set members [lindex $part 1]
  [[lindex $members 0] findITerm SI] connect $head
  set previous [lindex $members 0]
  foreach inst [lrange $members 1 end] {
    [$inst findITerm SI] connect [[$previous findITerm QN] getNet]
    set previous $inst
  }
  $tail connect [[$previous findITerm QN] getNet]
}

# Buffers left without loads
# Repair may have buffered a link of the old chains. Such buffers go, and
# the nets that they leave empty.
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    set output [[$inst getFirstOutput] getNet]
    if {$output ne "NULL" && ([$output getITermCount] > 1 || [$output getBTermCount] > 0)} continue
    if {$output ne "NULL" && [$output getSigType] eq "CLOCK"} continue
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} { odb::dbNet_destroy $output }
    incr removed
  }
}

write_scan_chains $build/scan_chains.txt
