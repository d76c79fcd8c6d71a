# Global route with repair on its parasitics

source flow/common.tcl
source flow/steps.tcl
load_stage cts 1

# Global route
# The layer reserves and the resistance-aware call are flow/steps.tcl's,
# shared with the ECO stage and the trial script.
reserve_routing_layers
route_global -congestion_report_file $build/reports/congestion.rpt -congestion_iterations 30 -verbose
estimate_parasitics -global_routing
report_stage route_global_before_repair

# Repair on global-route parasitics
# Slew and capacitance keep a 20% margin for what detailed routing adds:
# run p8 had 23 slew pins at this stage and 271 on its routed layout.
repair_design -slew_margin 20 -cap_margin 20
route_global_incremental start
legalize
route_global_incremental end -congestion_report_file $build/reports/congestion_repair_design.rpt -verbose
estimate_parasitics -global_routing

# Setup with scan_en at 0, and hold by the patch with scan_en free, as
# after the tree (flow/steps.tcl)
# Setup is repaired to a margin of 80 ps and hold to 10 ps, for what
# detailed routing costs (the tree stage leaves hold at 15 ps on placement
# estimates). Run p8 was repaired here to +32.3 ps of setup (40 ps
# asked) and +2.9 ps of hold, and read -38.5 ps of setup at SS and -9.4 ps
# of hold at FF on its routed layout, 70.8 and 12.3 ps lost. Run p5 lost
# 78.4 ps of setup the same way. The ECO stage's detailed route has not yet
# served on this block, so the routed layout must meet timing as it is.
repair_setup_functional -setup_margin 80
repair_hold_by_patch groute_hold 4 10.0
route_global_incremental start
legalize
route_global_incremental end -congestion_report_file $build/reports/congestion_repair_timing.rpt -verbose
estimate_parasitics -global_routing
report_stage groute_incremental

# Final global route from scratch
# Legalization after electrical repair moves the pins of many nets, and the
# incremental route then takes them all again and puts them high: on run p9
# it rerouted 80,259 nets and took M6 from 28% to 50% of its tracks and M7
# from 10% to 32%. The guides for detailed routing therefore come from a
# full resistance-aware route of the repaired netlist, as balanced as the
# first one.
# The router keeps on the upper layers the nets with the worst setup slack
# when it is called, so parasitics are estimated from placement first, as
# for the first route. On the incremental routes' parasitics the repaired
# paths have slack because their nets lie on M6 and M7, and on run p11 the
# final route then put many of them low: -77.4 ps against -1.7 ps with
# placement estimates, after a repair that had ended at +6.5 ps.
estimate_parasitics -placement
route_global -congestion_report_file $build/reports/congestion_final.rpt -congestion_iterations 30 -verbose
global_connect
estimate_parasitics -global_routing
report_stage groute
save_stage groute
