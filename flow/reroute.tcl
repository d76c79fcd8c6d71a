# Repair route on the touch-up stage's database
# The touch-up stage stops its route after the router's incremental
# iterations, which route only the nets without wires. On run p16 its
# router counted 991 markers at that point, 130 of them on the nets that it
# had routed; read back here, the same layout showed 16, which the repair
# iterations took to none. They rip up and route again the nets at each
# marker, on the whole layout.
# The router stops on DRT-1231 at some pins of nets that it has not
# touched, as in the touch-up stage (flow/touchup.tcl); the net of each such
# pin loses its wires and is routed again from its guide, and the route
# starts again, with the pin access of the first start kept in the database.

source flow/common.tcl
read_db $build/touchup.odb

set_thread_count 8
pin_access
set block [ord::get_db_block]
for {set attempt 1} {1} {incr attempt} {
  set route_log ""
  if {![catch {tee -variable route_log [list detailed_route -no_pin_access -output_drc $build/reports/reroute_drc.rpt -droute_end_iter 10 -verbose 1]} message]} break
  set pins [lsort -unique [regexp -all -inline -- {DRT-1231\] Pin \S+ does not have access point} $route_log]]
  if {$attempt >= 15 || [llength $pins] == 0} { error $message }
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
    puts "Reroute: no access to $pin at start $attempt; [[$iterm getNet] getName] is routed again"
  }
  if {$destroyed == 0} { error $message }
}
puts "Reroute: detailed route ended at start $attempt"
check_antennas -report_file $build/reports/reroute_antennas.rpt

save_stage reroute
