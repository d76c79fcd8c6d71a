# Places a small case netlist into a database for the own checks' tests
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach view [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*] {
  read_liberty $view
}
read_verilog $::env(CASE_NETLIST)
link_design $::env(CASE_TOP)

initialize_floorplan -die_area {0 0 20 20} -core_area {2.16 2.16 17.84 17.84} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
global_placement -density 0.6 -skip_io
detailed_placement

if {[info exists ::env(CASE_CTS)]} {
  source $platform/setRC.tcl
  read_sdc $::env(CASE_SDC)
  clock_tree_synthesis -root_buf BUFx4_ASAP7_75t_L -buf_list {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L}
  detailed_placement
}

if {[info exists ::env(CASE_ROUTE)]} {
  source $platform/setRC.tcl
  set_routing_layers -signal M2-M7 -clock M2-M7
  global_route
  detailed_route
}
write_db $::env(CASE_DATABASE)

if {[info exists ::env(CASE_SPEF)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(CASE_SPEF)
}
