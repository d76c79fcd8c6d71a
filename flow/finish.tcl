# Finish: fill, final database and the hand-off views

source flow/common.tcl
# The Makefile names the stage to start from: reroute, or route with ECO=0
load_stage [expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "reroute"}] 1

# Fill
# Every row is filled and the taps stay, with fillers of both flavours, since
# the placer fills next to each cell in its own threshold implant. Decap
# cells are left out, because after routing they can break spacing to the
# wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Final database
# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
save_stage final
write_def $build/final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} $build/final.v
write_abstract_lef -bloat_occupied_layers $build/final.lef

# Parasitics
# The kit has one set of extraction rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
report_stage final
