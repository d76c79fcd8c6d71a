# Timing repair on the built tree

source flow/common.tcl
load_stage tree 1

# Scan chains in tree order
source flow/scan_order.tcl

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

# Hold, with scan_en free, so that shift paths are repaired too
# The kit's delay cells are barred by the fractional-drive pattern in the
# dont-use list. They are freed for this repair alone, where one of them
# takes the place of several buffers. On run p2's tree, reordered, 6,439
# endpoints missed hold at FF (functional paths between branches and SRAM
# inputs, most of them).
set delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5 -max_buffer_percent 20 -skip_gate_cloning
set_dont_use $delay_cells

detailed_placement -max_displacement {60 30}
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage cts
save_stage cts
