# Placement: electrical repair, legalization and setup repair on ideal clocks

source flow/common.tcl
load_stage scan
estimate_parasitics -placement

# Slew, capacitance and fanout
repair_design

# Legal placement
detailed_placement -max_displacement {60 30}
optimize_mirroring
estimate_parasitics -placement

# Setup
# Gate cloning is left out, because it also copies clock gates, and the tree
# builder then balances the copies' branches apart from the rest.
repair_timing -setup -repair_tns 100 -skip_gate_cloning
detailed_placement -max_displacement {60 30}
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage place
save_stage place
