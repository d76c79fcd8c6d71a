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
source flow/eco_steps.tcl
read_db $build/touchup.odb

set_thread_count 8
pin_access
route_restarting [list detailed_route -no_pin_access -output_drc $build/reports/reroute_drc.rpt -droute_end_iter 10 -verbose 1] 15 Reroute
check_antennas -report_file $build/reports/reroute_antennas.rpt

save_stage reroute
