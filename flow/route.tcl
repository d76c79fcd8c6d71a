# Detailed route, wires on M2 to M7 as in global routing

source flow/common.tcl
load_stage groute 1

# Detailed routing runs alone at the end of the flow, so it takes 14 of the
# machine's 15 cores. The count is fixed, so the result repeats.
set_thread_count 14

# The layers are those of global routing (set_routing_layers in
# flow/common.tcl). Ten iterations of repair bound the stage's time.
# Violations left after them are listed in the DRC report.
detailed_route \
  -output_drc $build/reports/route_drc.rpt \
  -droute_end_iter 10 \
  -verbose 1
check_antennas -report_file $build/reports/antennas.rpt

save_stage route
