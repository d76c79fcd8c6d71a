# Constraints of the Liberty views, shared by flow/views.tcl and scripts/port_slacks.tcl

# One corner a session
# With several corners loaded, a view takes another corner's delays.
proc view_corner {} {
  global corners
  if {[llength $corners] != 1} { error "views are timed one corner a session (CORNERS=slow), not with $corners" }
  return [lindex $corners 0]
}

# The block's SDC on the built tree, without its drivers
# The timing model would add the clock port's driving cell to every arc.
proc read_view_constraints {} {
  global sdc_file
  set ::clock_tree_built 1
  set channel [open $sdc_file]
  set constraints [read $channel]
  close $channel
  regsub -all -line {^set_driving_cell.*$} $constraints "" constraints
  uplevel #0 $constraints
}
