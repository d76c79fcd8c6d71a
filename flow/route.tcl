# Detailed route, wires on M2 to M7 as in global routing

source flow/common.tcl
source flow/steps.tcl
load_stage groute 1

# The thread count is the Makefile's (eight), so the result repeats and the
# stage can run beside a sign-off run.

# The layers are those of global routing (set_routing_layers in
# flow/common.tcl); the call is flow/steps.tcl's.
route_detailed $build/reports/route_drc.rpt
check_antennas -report_file $build/reports/antennas.rpt

save_stage route
