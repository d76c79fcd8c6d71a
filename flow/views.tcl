# Liberty view of the block at one corner, from the final database

source flow/common.tcl
source flow/view_constraints.tcl
set corner [view_corner]
read_db $build/final.odb
read_view_constraints

# The SPEF is read after the constraints. Read before them, the SDC's port
# loads stayed in the delays that write_timing_model starts from, though it
# sets the loads aside, and each clock-to-output table counted them twice
# (53 ps more at SS on the tgt_* outputs, which have 20 fF).
read_spef $build/final.spef

# Constraints as the view sees them
write_sdc -no_timestamp $build/views_$corner.sdc
set written [open $build/views_$corner.sdc]
if {[regexp -line {^set_driving_cell.*$} [read $written] line]} { error "a driver is left in the view's constraints: $line" }
close $written

write_timing_model -library_name ${design}_$corner -cell_name $design $build/${design}_$corner.lib
