# Extraction of a routed stage's database, in a session of its own
# The Makefile names the stage (EXTRACT_STAGE). Extraction rewrites the
# wires it reads and drops the router's patches. On run p8 the ECO stage
# extracted in its own session, and its detailed route then found 9.2
# million violations in the first iteration and stopped with DRT-0206. So
# the SPEF is written here, and the database is only read.

source flow/common.tcl
set stage $::env(EXTRACT_STAGE)
load_stage $stage

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$stage.spef
