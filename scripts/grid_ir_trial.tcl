# Power-grid comparison on a placed database, outside the flow
#
# Diagnostic, not a stage: it reads build/flow/place.odb (FLOW_BUILD may
# name another folder), takes up its power grid, builds a grid of the
# variant that the environment names, and prints analyze_power_grid's drop
# at SS for VDD and VSS, with OpenROAD's default sources and activity. The
# figures compare grids with each other; the sign-off figure is the ir
# check's. It writes nothing.
#
#   M2RAIL=1 M5PITCH=10.8 V1ARGS="-cut_pitch {0.216 0.216}" THREADS=2 \
#     openroad -no_init -exit scripts/grid_ir_trial.tcl
#
# M2RAIL=0 builds the grid of run p7 (M1 rails stacked to M5); with V1ARGS
# empty the M2 rails' V1 cuts fill the rails.
source flow/common.tcl
load_stage place
pdngen -ripup
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
if {$::env(M2RAIL)} { add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins }
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(M5PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0 -extend_to_boundary
if {$::env(M2RAIL)} {
  add_pdn_connect -grid core -layers {M1 M2} {*}$::env(V1ARGS)
  add_pdn_connect -grid core -layers {M2 M5}
} else {
  add_pdn_connect -grid core -layers {M1 M5}
}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_256x256 fakeram_256x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
pdngen
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow
}
