# Detailed route on M1 to M7

source flow/common.tcl
load_stage groute 1

detailed_route \
  -bottom_routing_layer M1 \
  -top_routing_layer M7 \
  -output_drc $build/reports/route_drc.rpt \
  -droute_end_iter 40 \
  -verbose 1
check_antennas -report_file $build/reports/antennas.rpt

save_stage route
