# Budgets of the port pair, in ps and fF
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 200 [get_ports d]
set_input_delay {*}$outside -min 0 [get_ports d]
set_output_delay {*}$outside -max 300 [get_ports q]
set_output_delay {*}$outside -min 0 [get_ports q]
