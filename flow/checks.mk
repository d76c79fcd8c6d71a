# The project's own checks beside sign-off, and the synthesis figures

FLOW_BUILD ?= build/flow
CHECKS := build/checks

# Tests of every landing that need no flow
ci:
	python3 -m pytest -q -m "not placed" model tests

# Synthesis at either end of the lane range, and the setup estimate of each netlist
build/synth/lanes%/ldpc_slice.v: build/synth/inputs.sha
	@mkdir -p $(@D)
	SYNTH_DIR=$(@D) LANES=$* yosys -q -l $(@D)/synth.log -c flow/synth.tcl

synth-64: build/synth/lanes64/ldpc_slice.v
synth-128: build/synth/lanes128/ldpc_slice.v

SYNTH_TIMING = SYNTH_DIR=$(@D) sta -no_init -exit flow/synth_timing.tcl > $(@D)/timing.log 2>&1 || { tail -20 $(@D)/timing.log; exit 1; }

build/synth/timing.txt: build/synth/ldpc_slice.v flow/synth_timing.tcl $(SDC)
	$(SYNTH_TIMING)

build/synth/lanes%/timing.txt: build/synth/lanes%/ldpc_slice.v flow/synth_timing.tcl $(SDC)
	$(SYNTH_TIMING)

synth-timing: build/synth/timing.txt build/synth/lanes64/timing.txt build/synth/lanes128/timing.txt

# Floorplan and scan targets of the globally placed, stitched block
check-floorplan: $(FLOW_BUILD)/floorplan.odb $(FLOW_BUILD)/scan.odb
	scripts/check_floorplan $^

# Register fanout and clone list after cloning
check-fanout: $(FLOW_BUILD)/clone.odb build/synth/ldpc_slice.v
	scripts/check_fanout $< --synth build/synth/ldpc_slice.v

# Registers of the mapper and lane stages, from the RTL
stage-map:
	python3 scripts/gen_stage_map.py

check-stage-map:
	python3 scripts/gen_stage_map.py --check

# Stage balance and Vt mix of the routed block
check-stage-balance: $(FLOW_BUILD)/final.odb check-stage-map
	scripts/check_stage_balance $< --spef $(FLOW_BUILD)/final.spef

check-vt-mix: $(FLOW_BUILD)/final.odb
	scripts/check_vt_mix $<

# Clock insertion delay and skew by clock gate after the tree
report-clock-tree: $(FLOW_BUILD)/cts.odb
	@mkdir -p $(CHECKS)/clock_tree
	scripts/report_clock_tree $< --corner typical --report $(CHECKS)/clock_tree/typical.rpt
	scripts/report_clock_tree $< --corner slow --report $(CHECKS)/clock_tree/slow.rpt

# Scan shift through the final netlist
check-scan: $(FLOW_BUILD)/final.odb
	scripts/scan_shift_sim $< --build $(CHECKS)/scan

# Control outputs after reset, from an unknown start
check-reset:
	scripts/reset_xsim --build $(CHECKS)/reset

# Bench figures of the 128-lane build, the other end of the lane range, which sign-off does not run
check-bench-128:
	bash tests/run_bench_128.sh
	scripts/check_bench_figures build/bench/lanes128/run.test=workload.log

# Tests that each own check fails on a bad input
test-own-checks:
	python3 -m pytest -q tests/own_checks -m "not placed"

test-own-checks-placed: $(FLOW_BUILD)/floorplan.odb
	python3 -m pytest -q tests/own_checks -m placed

# Hand-off views against each other and against the final database
HANDOFF ?= build/handoff

check-pins: handoff
	scripts/check_pins $(HANDOFF)/ldpc_slice.lef $(HANDOFF)/ldpc_slice.gds $(HANDOFF)/ldpc_slice.v

# Port slacks of the final database, one corner a session like the views
$(CHECKS)/views/slacks_%.tsv: $(FLOW_BUILD)/final.odb scripts/port_slacks.tcl flow/view_constraints.tcl $(SDC)
	@mkdir -p $(@D)
	CORNERS=$* PORT_SLACKS=$@ openroad -no_init -exit scripts/port_slacks.tcl > $(@D)/slacks_$*.log 2>&1 || { tail -20 $(@D)/slacks_$*.log; exit 1; }

port-slacks: $(CORNERS:%=$(CHECKS)/views/slacks_%.tsv)

check-port-views: handoff port-slacks
	scripts/check_port_views --sdc $(SDC) $(foreach corner,$(CORNERS),--view $(corner)=$(HANDOFF)/ldpc_slice_$(corner).lib --slacks $(CHECKS)/views/slacks_$(corner).tsv)

check-views: check-pins check-port-views

# Supply feed points for the IR analysis, where the chip's M8 straps cross the block's M7 pins
power-sources: $(FLOW_BUILD)/pdn.odb
	scripts/power_sources $< signoff/ldpc_slice.sources.toml

own-checks: check-reset check-floorplan check-fanout check-stage-balance check-vt-mix check-scan check-bench-128 check-views

.PHONY: ci synth-64 synth-128 synth-timing check-floorplan check-fanout check-stage-balance check-vt-mix check-scan
.PHONY: check-reset check-bench-128 test-own-checks test-own-checks-placed power-sources own-checks report-clock-tree
.PHONY: stage-map check-stage-map
.PHONY: check-pins port-slacks check-port-views check-views
