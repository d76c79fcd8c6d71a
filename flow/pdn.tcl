# Power grid: M1 and M2 rails, M5 and M6 straps, M7 straps as the block's
# supply pins

source flow/common.tcl
load_stage floorplan

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# M2 rails lie over the M1 rails, as in the platform's own grid, and take
# the stack to M5. The router then sees each rail's V1 cuts under a wire of
# the rail's own net on M2, so it keeps signal cuts from them by M2 spacing.
# The grid of run p7 stacked M1 to M5 at each strap crossing with three-cut
# V1 arrays whose M2 pads ended 2 nm past the cuts; the deck's V1.S.3 (30 nm
# corner to corner between cuts without a 5 nm M2 end-cap) then flagged
# signal cuts 27 nm from them on run p5, and V1 blockages around them
# (run p7) left 4,068 V1 cut-spacing violations in detailed routing.
# The rails' V1 cuts stand 0.216 um apart (four cell pitches) instead of
# filling the rails, which would be 7.9 million cuts.
# M5 straps stand 10.8 um apart instead of 5.4, which halves the stacks
# through M3 and M4. On run p7's placed database, analyze_power_grid at SS
# with its default sources and activity read a worst drop of 2.71% (VDD)
# and 2.62% (VSS) on run p7's grid, 1.91% and 1.84% on this one, and
# 1.56% and 1.41% with filled rails (a comparison only; the sign-off figure
# is the ir check's).
# M7 straps are the block's pins, so the chip's M8 straps can land on them
# anywhere. The M6 to M7 vias stand 78 nm apart, because the default array
# leaves 34 nm between cuts where the rules want 45 nm.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2} -cut_pitch {0.216 0.216}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# SRAM grid
# The macros' supply pins are M4 bars across their full width. The core's
# M5 straps run over them and drop a via at every crossing.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_256x256 fakeram_256x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

save_stage pdn
