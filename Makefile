# Build of ldpc_slice: synthesis, physical stages, hand-off views and sign-off

export FLOW_HOME ?= /opt/orfs/flow
SYNTH_NETLIST := build/synth/ldpc_slice.v
export NETLIST ?= $(SYNTH_NETLIST)
export SDC := flow/constraints/ldpc_slice.sdc

export FLOW_BUILD ?= build/flow
# Placement and routing depend on the thread count, so it is pinned.
export THREADS := 8
FLOW := $(FLOW_BUILD)
HANDOFF ?= build/handoff
OPENROAD := openroad -no_init -exit
KLAYOUT := klayout -zz
CORNERS := slow typical fast

.PHONY: all synth floorplan place tree cts groute route eco touchup reroute finish handoff signoff ci-place picture FORCE
.DELETE_ON_ERROR:

all: handoff

include flow/checks.mk

# Content stamps
# Each stamp holds the hashes of one step's inputs and is replaced only when
# they differ. Its date then moves exactly when the content does, so a step
# runs again on a change of content and never on a date alone.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run one flow script, its log kept beside the databases
# OpenROAD reads its command file as it goes, so the script is sourced from
# a one-line file instead: an edit during a run then cannot reach the run.
define openroad
	@mkdir -p $(FLOW)/logs
	@echo "openroad $(1)"
	@echo "source $(1)" > $(FLOW)/logs/$(3).tcl
	@$(2) $(OPENROAD) $(FLOW)/logs/$(3).tcl > $(FLOW)/logs/$(3).log 2>&1 || { tail -40 $(FLOW)/logs/$(3).log; exit 1; }
endef

# Synthesis
RTL := design.json $(sort $(wildcard rtl/*.sv))

build/synth/inputs.sha: FORCE
	$(call stamp,flow/synth.tcl flow/clock_gate_map.v $(RTL))

$(SYNTH_NETLIST): build/synth/inputs.sha
	@mkdir -p build/synth
	yosys -q -l build/synth/synth.log -c flow/synth.tcl

synth: $(SYNTH_NETLIST)

# Physical stages
# Each stage reads the database of the one before and writes its own.
STAGE_INPUTS := flow/common.tcl $(SDC)

$(FLOW)/floorplan.sha: $(NETLIST) FORCE
	$(call stamp,$(STAGE_INPUTS) flow/floorplan.tcl $(NETLIST))

$(FLOW)/pdn.sha: $(FLOW)/floorplan.odb FORCE
	$(call stamp,$(STAGE_INPUTS) flow/pdn.tcl $(FLOW)/floorplan.sha)

$(FLOW)/scan.sha: $(FLOW)/pdn.odb FORCE
	$(call stamp,$(STAGE_INPUTS) flow/scan.tcl $(FLOW)/pdn.sha)

$(FLOW)/place.sha: $(FLOW)/scan.odb FORCE
	$(call stamp,$(STAGE_INPUTS) flow/place.tcl $(FLOW)/scan.sha)

$(FLOW)/clone.sha: $(FLOW)/place.odb FORCE
	$(call stamp,$(STAGE_INPUTS) flow/clone.tcl $(FLOW)/place.sha)

$(FLOW)/tree.sha: $(FLOW)/clone.odb FORCE
	$(call stamp,$(STAGE_INPUTS) flow/tree.tcl $(FLOW)/clone.sha)

$(FLOW)/cts.sha: $(FLOW)/tree.odb FORCE
	$(call stamp,$(STAGE_INPUTS) flow/steps.tcl flow/cts.tcl flow/scan_order.tcl $(FLOW)/tree.sha)

$(FLOW)/groute.sha: $(FLOW)/cts.odb FORCE
	$(call stamp,$(STAGE_INPUTS) flow/steps.tcl flow/groute.tcl $(FLOW)/cts.sha)

$(FLOW)/route.sha: $(FLOW)/groute.odb FORCE
	$(call stamp,$(STAGE_INPUTS) flow/steps.tcl flow/route.tcl $(FLOW)/groute.sha)

# The ECO stage reads the routed database's SPEF, extracted in a session of
# its own, since extraction rewrites the wires.
$(FLOW)/extract.sha: $(FLOW)/route.odb FORCE
	$(call stamp,$(STAGE_INPUTS) flow/extract_stage.tcl $(FLOW)/route.sha)

$(FLOW)/route.spef: $(FLOW)/extract.sha
	$(call openroad,flow/extract_stage.tcl,EXTRACT_STAGE=route,extract)

$(FLOW)/eco.sha: $(FLOW)/route.odb $(FLOW)/route.spef FORCE
	$(call stamp,$(STAGE_INPUTS) flow/steps.tcl flow/eco_steps.tcl flow/eco.tcl $(FLOW)/extract.sha)
# The touch-up stage mends what the ECO stage leaves, on its database and
# the SPEF extracted from it in a session of its own, and routes only the
# nets that it changes.
$(FLOW)/eco_extract.sha: $(FLOW)/eco.odb FORCE
	$(call stamp,$(STAGE_INPUTS) flow/extract_stage.tcl $(FLOW)/eco.sha)

$(FLOW)/eco.spef: $(FLOW)/eco_extract.sha
	$(call openroad,flow/extract_stage.tcl,EXTRACT_STAGE=eco,eco_extract)

$(FLOW)/touchup.sha: $(FLOW)/eco.odb $(FLOW)/eco.spef FORCE
	$(call stamp,$(STAGE_INPUTS) flow/steps.tcl flow/eco_steps.tcl flow/touchup.tcl $(FLOW)/eco_extract.sha)

# The repair route runs the router's repair iterations on the touch-up
# stage's database, which stops after the incremental ones.
$(FLOW)/reroute.sha: $(FLOW)/touchup.odb FORCE
	$(call stamp,$(STAGE_INPUTS) flow/eco_steps.tcl flow/reroute.tcl $(FLOW)/touchup.sha)

# Finishing starts from the repair route, or with ECO=0 straight from
# detailed routing, for a pass through sign-off of the layout as routed
ECO ?= 1
export FINISH_FROM := $(if $(filter 1,$(ECO)),reroute,route)
$(FLOW)/finish.sha: $(FLOW)/$(FINISH_FROM).odb FORCE
	$(call stamp,$(STAGE_INPUTS) flow/finish.tcl $(FLOW)/$(FINISH_FROM).sha)

$(FLOW)/%.odb: $(FLOW)/%.sha
	$(call openroad,flow/$*.tcl,,$*)

floorplan: $(FLOW)/pdn.odb
place: $(FLOW)/clone.odb
tree: $(FLOW)/tree.odb
cts: $(FLOW)/cts.odb
groute: $(FLOW)/groute.odb
route: $(FLOW)/route.odb
eco: $(FLOW)/eco.odb
touchup: $(FLOW)/touchup.odb
reroute: $(FLOW)/reroute.odb

# Final database, GDS and timing views
$(FLOW)/final.odb: $(FLOW)/finish.sha
	$(call openroad,flow/finish.tcl,,finish)

$(FLOW)/gds.sha: $(FLOW)/final.odb FORCE
	$(call stamp,flow/gds.py $(FLOW)/finish.sha)

$(FLOW)/final.gds: $(FLOW)/gds.sha
	$(KLAYOUT) -rd def_file=$(FLOW)/final.def -rd gds_file=$@ -r flow/gds.py > $(FLOW)/logs/gds.log 2>&1 || { tail -20 $(FLOW)/logs/gds.log; exit 1; }

$(FLOW)/views.sha: $(FLOW)/final.odb FORCE
	$(call stamp,$(STAGE_INPUTS) flow/views.tcl flow/view_constraints.tcl $(FLOW)/finish.sha)

# One session a corner, so that no view takes another corner's delays
$(FLOW)/ldpc_slice_%.lib: $(FLOW)/views.sha
	$(call openroad,flow/views.tcl,CORNERS=$*,views_$*)

finish: $(FLOW)/final.gds $(CORNERS:%=$(FLOW)/ldpc_slice_%.lib)

# Hand-off
# The folder is filled beside the old one and replaces it only when complete.
# A database from elsewhere is finished and handed off with
# make handoff FLOW_BUILD=X HANDOFF=Y FINISH_FROM=S -o X/S.odb, where X/S.sha
# holds its hash: -o makes make take X/S.odb as it is and build nothing before it.
HANDOFF_SDC := flow/constraints/func.sdc flow/constraints/shift.sdc flow/constraints/ldpc_slice.sdc

handoff: finish
	rm -rf $(HANDOFF).new
	mkdir -p $(HANDOFF).new
	cp $(FLOW)/final.gds $(HANDOFF).new/ldpc_slice.gds
	cp $(FLOW)/final.lef $(HANDOFF).new/ldpc_slice.lef
	cp $(FLOW)/final.v $(HANDOFF).new/ldpc_slice.v
	cp $(FLOW)/final.def $(HANDOFF).new/ldpc_slice.def
	cp $(FLOW)/final.spef $(HANDOFF).new/ldpc_slice.spef
	cp $(CORNERS:%=$(FLOW)/ldpc_slice_%.lib) $(FLOW)/clones.txt $(HANDOFF_SDC) $(HANDOFF).new/
	python3 scripts/scan_chains.py $(FLOW)/final.v --output $(HANDOFF).new/scan_chains.txt
	scripts/handoff_manifest $(HANDOFF).new --build $(FLOW)
	rm -rf $(HANDOFF)
	mv $(HANDOFF).new $(HANDOFF)

# Layout picture of a stage's existing database: make picture STAGE=clone
STAGE ?= final
picture:
	echo "read_db $(FLOW)/$(STAGE).odb; write_def $(FLOW)/$(STAGE).def" > $(FLOW)/picture.tcl
	$(OPENROAD) $(FLOW)/picture.tcl > /dev/null
	$(KLAYOUT) -rd def_file=$(FLOW)/$(STAGE).def -rd png=$(FLOW)/$(STAGE).png -r flow/picture.py

# Sign-off: the command, then the project's own checks
# Both run whatever the first gives, and either failing fails the target.
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves
# the main figures.
signoff: finish $(SYNTH_NETLIST)
	@status=0; \
	signoff run signoff/ldpc_slice.toml --out build/signoff/ldpc_slice $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

# CI: the flow through global placement and its checks
ci-place: $(FLOW)/scan.odb
	$(call openroad,flow/check_place.tcl,,check_place)
	$(MAKE) check-floorplan
	signoff run signoff/ldpc_slice.toml --early $(FLOW)/scan.odb
