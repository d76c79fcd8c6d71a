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
repair_timing -setup -repair_tns 100 -max_passes 5 -skip_gate_cloning
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 15
set_dont_use $dont_use
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair_timing.rpt -verbose
global_connect
estimate_parasitics -global_routing
report_stage groute
save_stage groute

