# Timing repair on the built tree

source flow/common.tcl
load_stage tree 1

# Slew and capacitance first. The tree builder copies clock gates to
# cluster their sinks, and each copy adds a load to its enable net (on run
# p2 enable pins of the copies saw up to 816 ps of slew against 320).
detailed_placement -max_displacement {60 30}
estimate_parasitics -placement
report_stage cts_before_repair
repair_design
detailed_placement -max_displacement {60 30}
estimate_parasitics -placement

# Setup, with scan_en at 0 as in the functional mode. The scan_en tree to
# 40,000 scan flops cannot meet 888 ps, and its paths are timed at the shift
# period in the shift mode. Repair works on the worst tenth of the failing
# endpoints, at most three passes each. On the first tree of this design
# (run p1) its first pass over 17,377 failing endpoints had not ended after
# 20 minutes.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 10 -max_passes 3 -skip_gate_cloning
unset_case_analysis [get_ports scan_en]

# Hold is not repaired on this tree. On run p2 its 36,497 failing
# endpoints, most of them scan inputs between branches of the tree, took
# the repair over 30 minutes without an end, whether scan_en was free or at
# 0. The tree's skew is the cause, and the repair waits for a better tree.
detailed_placement -max_displacement {60 30}
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage cts
save_stage cts
