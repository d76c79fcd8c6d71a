# Extraction of a routed stage's database, in a session of its own
# The Makefile names the stage (EXTRACT_STAGE). Extraction rewrites the
# wires that it reads, so the database is only read here (flow/extract.tcl
# says why). flow/extract.tcl serves the routed database alone and is kept
# as it is until the detailed-route stages next change, since a change to
# it would run the ECO stage again.

source flow/common.tcl
set stage $::env(EXTRACT_STAGE)
load_stage $stage

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$stage.spef
