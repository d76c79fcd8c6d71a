# Timing repair on the built tree

source flow/common.tcl
load_stage tree 1

# Setup, then hold with margin at both corners
# The HB delay cells are freed for hold, where they take less area than
# chains of buffers.
detailed_placement -max_displacement {60 30}
estimate_parasitics -placement
report_stage cts_before_repair

# Setup repair takes at most five passes on each failing endpoint. On the
# first tree of this design (run p1) its first pass over 17,377 failing
# endpoints had not ended after 20 minutes.
repair_timing -setup -repair_tns 100 -max_passes 5 -skip_gate_cloning
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 15
set_dont_use $dont_use
detailed_placement -max_displacement {60 30}
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage cts
save_stage cts
