# Global route with repair on its parasitics

source flow/common.tcl
load_stage cts 1

# Global route
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $build/reports/congestion.rpt -congestion_iterations 50 -verbose
estimate_parasitics -global_routing
report_stage route_global_before_repair

# Repair on global-route parasitics
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair_design.rpt -verbose
estimate_parasitics -global_routing
# Setup only, with scan_en at 0 as after the tree. Hold waits for a better
# tree (see flow/cts.tcl).
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 10 -max_passes 3 -skip_gate_cloning
unset_case_analysis [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair_timing.rpt -verbose
global_connect
estimate_parasitics -global_routing
report_stage groute
save_stage groute

