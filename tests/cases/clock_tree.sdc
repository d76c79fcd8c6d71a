# Clock of the clock tree cases, in ps
create_clock -name clk -period 888 [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside 200 [all_inputs -no_clocks]
set_output_delay {*}$outside 200 [all_outputs]
