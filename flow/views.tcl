# Liberty view of the block at one corner, from the final database

source flow/common.tcl
if {[llength $corners] != 1} { error "views are written one corner a session (CORNERS=slow), not with $corners" }
set corner [lindex $corners 0]
read_db $build/final.odb

# Constraints on the built tree
# The drivers are left out, because the timing model would add the clock
# port's driving cell to every arc.
set ::clock_tree_built 1
set constraints [read [open $sdc_file]]
regsub -all -line {^set_driving_cell.*$} $constraints "" constraints
eval $constraints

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
