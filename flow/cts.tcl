# Timing repair on the built tree

source flow/common.tcl
source flow/steps.tcl
load_stage tree 1

# Scan chains in tree order
source flow/scan_order.tcl

# Slew and capacitance first. The tree builder copies clock gates to
# cluster their sinks, and each copy adds a load to its enable net (on run
# p2 enable pins of the copies saw up to 816 ps of slew against 320).
legalize
estimate_parasitics -placement
report_stage cts_before_repair
repair_design
legalize
estimate_parasitics -placement

# Setup, with scan_en at 0 (flow/steps.tcl)
repair_setup_functional

# Hold, with scan_en free, so that shift paths are repaired too, by the
# hold patch (flow/steps.tcl), which keeps the delay cells off paths with
# less than 60 ps of setup slack. Until run p6 this stage used
# repair_timing -hold with the kit's delay cells freed: on run p5's repair
# database it left u_p4's write data 139.7 ps short of setup, and on run p6
# global route started from the SRAMs' write data, 283.8 ps short.
# The margin is 10 ps on these placement estimates. At 15 ps (run p10) the
# patch put in 27,595 delay cells against 4,636 at 5 ps (run p9), and setup
# repair at global route ended at -86.6 ps against run p9's +7.1 ps on the
# same tree. At 5 ps the global-route stage's own patch finds too many ends
# under its 10 ps: on run p9 its patch at 15 ps ran two hours on its first
# round.
repair_hold_by_patch cts_hold 8 10.0
legalize
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage cts
save_stage cts
