# Fluke-QRD build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
# The OpenROAD scripts read the platform from the environment
export FLOW_HOME
BUILD := build
STAMPS := $(BUILD)/stamps
FLOW := $(BUILD)/flow
LOGS := $(FLOW)/logs
OPENROAD := openroad -no_init -threads 4 -exit
OPENROAD_ROUTE := openroad -no_init -threads 12 -exit

# Run a stage into its log, and show the end of the log if it fails
define run_logged
	@mkdir -p $(LOGS)
	@echo "Running $(1), log in $(LOGS)/$(1).log"
	@$(2) > $(LOGS)/$(1).log 2>&1 || (tail -30 $(LOGS)/$(1).log; exit 1)
endef

# RTL as design.json lists it, without simulation models
RTL := $(filter-out sim/%,$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))
CONSTRAINTS := $(addprefix constraints/,func.sdc shift.sdc flow.sdc clocks.tcl grade.tcl ports.tcl resets.tcl crossings.tcl scan.tcl)

# ORFS synthesis
# The platform sets DONT_USE_CELLS itself, so the list goes on make's
# command line. DFFHQx4 has no scan twin and must stay out of the netlist.
ORFS_RESULTS := $(BUILD)/orfs/results/asap7/fluke_qrd/base
ORFS_REPORTS := $(BUILD)/orfs/reports/asap7/fluke_qrd/base
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	FLOW_HOME=$(FLOW_HOME) DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"

# The project's own sign-off checks
OWN_CHECKS := check-scan-shift check-reset-x check-reset-edge check-latency check-grade check-clock-layers clock-report check-clock check-clock-slew check-cells

.PHONY: all ci ci-flow signoff-fast early signoff $(OWN_CHECKS) grade synth floorplan pdn scan place cts-tree cts groute clock-route droute eco cells check-floorplan image routed-image clean-flow FORCE

all: ci-flow

# Content stamps
# Each stage depends on a stamp that holds the hash of its inputs, which is
# rewritten only when the hash changes, so that a touched but unchanged
# file starts nothing.
define content_stamp
$(STAMPS)/$(1).sha256: FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "Inputs of $(1) changed"; fi
endef

$(eval $(call content_stamp,grade,scripts/make_grade.py))
# Synthesis reads only the file list of design.json, which the stamp holds
# in its order, so a change to the bench runs there starts nothing.
$(eval $(call content_stamp,synth,$(RTL) flow/config.mk flow/synth_clock_gate.tcl flow/clock_gate_map.v))
$(eval $(call content_stamp,floorplan,flow/setup.tcl flow/floorplan.tcl))
$(eval $(call content_stamp,pdn,flow/setup.tcl flow/pdn.tcl))
$(eval $(call content_stamp,scan,flow/setup.tcl flow/scan.tcl flow/scan_trace.tcl))
$(eval $(call content_stamp,place,flow/setup.tcl flow/place.tcl flow/scan_enable.tcl flow/stitch.tcl flow/scan_trace.tcl $(CONSTRAINTS)))
$(eval $(call content_stamp,cts_tree,flow/setup.tcl flow/cts.tcl flow/clock_nets.tcl scripts/targets.tcl scripts/leaf_reach.tcl $(CONSTRAINTS)))
$(eval $(call content_stamp,cts,flow/setup.tcl flow/cts_repair.tcl flow/clock_nets.tcl flow/hold.tcl $(CONSTRAINTS)))
$(eval $(call content_stamp,groute,flow/setup.tcl flow/groute.tcl flow/clock_nets.tcl flow/hold.tcl $(CONSTRAINTS)))
$(eval $(call content_stamp,clock_route,flow/setup.tcl flow/clock_route.tcl flow/clock_nets.tcl scripts/targets.tcl))
$(eval $(call content_stamp,droute,flow/setup.tcl flow/droute.tcl flow/extract.tcl $(CONSTRAINTS)))
$(eval $(call content_stamp,eco1,flow/setup.tcl flow/clock_nets.tcl flow/eco_procs.tcl flow/eco_round.tcl flow/eco_round1.tcl flow/eco_route.tcl flow/eco_reroute.tcl flow/eco_extract.tcl $(CONSTRAINTS)))
$(eval $(call content_stamp,eco2,flow/setup.tcl flow/clock_nets.tcl flow/eco_procs.tcl flow/eco_round.tcl flow/eco_round2.tcl flow/eco_route.tcl flow/eco_reroute.tcl flow/eco_extract.tcl $(CONSTRAINTS)))
$(eval $(call content_stamp,eco,flow/setup.tcl flow/clock_nets.tcl flow/eco_procs.tcl flow/eco_shift.tcl flow/eco.tcl $(CONSTRAINTS)))

# Long-life grade settings
grade: $(BUILD)/grade/grade.sdc
$(BUILD)/grade/grade.sdc: $(STAMPS)/grade.sha256
	python3 scripts/make_grade.py --out $@

# Synthesis
synth: $(BUILD)/synth/fluke_qrd.v
$(BUILD)/synth/fluke_qrd.v: $(STAMPS)/synth.sha256
	@mkdir -p $(dir $@)
	if [ -d $(BUILD)/orfs ]; then $(ORFS) clean_synth > /dev/null; fi
	$(call run_logged,synth,$(ORFS) $(ORFS_RESULTS)/1_2_yosys.v)
	cp $(ORFS_REPORTS)/synth_stat.txt $(BUILD)/synth/synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

cells: $(BUILD)/synth/fluke_qrd.v
	python3 scripts/count_cells.py $< | tee $(BUILD)/synth/cells.rpt

# Physical stages
# Each stage reads the previous stage's database and writes its own
floorplan: $(FLOW)/floorplan.odb
$(FLOW)/floorplan.odb: $(BUILD)/synth/fluke_qrd.v $(STAMPS)/floorplan.sha256
	$(call run_logged,floorplan,$(OPENROAD) flow/floorplan.tcl)

pdn: $(FLOW)/pdn.odb
$(FLOW)/pdn.odb: $(FLOW)/floorplan.odb $(STAMPS)/pdn.sha256
	$(call run_logged,pdn,$(OPENROAD) flow/pdn.tcl)

scan: $(FLOW)/scan.odb
$(FLOW)/scan.odb: $(FLOW)/pdn.odb $(STAMPS)/scan.sha256
	$(call run_logged,scan,$(OPENROAD) flow/scan.tcl)

# Placement stops on a constraint that matches nothing
place: $(FLOW)/placed.odb
$(FLOW)/placed.odb: $(FLOW)/scan.odb $(BUILD)/grade/grade.sdc $(STAMPS)/place.sha256
	$(call run_logged,place,$(OPENROAD) flow/place.tcl)
	@if grep -E '^\[WARNING STA-[0-9]+\].*(not found|matches nothing)' $(LOGS)/place.log; then \
		echo "A constraint matches nothing"; rm -f $@; exit 1; fi

# Clock tree, and its leaf reach report
# The tree is reported against the leaf reach budget but not stopped on
# it: the tree built to the budget (run signoff_seventh) failed data slew
# on its gated roots and the core clock's insertion delay, so the flow
# builds the tree of run signoff_fourth. See runs/clock_trials.rst.
cts-tree: $(FLOW)/cts_tree.odb
$(FLOW)/cts_tree.odb: $(FLOW)/placed.odb $(BUILD)/grade/grade.sdc $(STAMPS)/cts_tree.sha256
	$(call run_logged,cts_tree,$(OPENROAD) flow/cts.tcl)
	@ODB=$@ $(OPENROAD) scripts/check_leaf_reach.tcl > $(LOGS)/leaf_reach.log 2>&1; \
		grep -E '^(PASS|FAIL) ' $(LOGS)/leaf_reach.log | sed 's/^/  leaf reach: /' \
		|| echo "  leaf reach: FAIL no result, see $(LOGS)/leaf_reach.log"

# Hold and setup repair at the slow and fast corners
cts: $(FLOW)/cts.odb
$(FLOW)/cts.odb: $(FLOW)/cts_tree.odb $(STAMPS)/cts.sha256
	$(call run_logged,cts,$(OPENROAD) flow/cts_repair.tcl)

# Global routing, with repair on its parasitics
groute: $(FLOW)/groute.odb
$(FLOW)/groute.odb: $(FLOW)/cts.odb $(STAMPS)/groute.sha256
	$(call run_logged,groute,$(OPENROAD) flow/groute.tcl)

# Clock pass trial: the clock nets routed in detail alone on the global
# route, trunk then leaves, and their layer report
# Not part of the flow: the signal route starts from the global route.
clock-route: $(FLOW)/clock_routed.odb
$(FLOW)/clock_routed.odb: $(FLOW)/groute.odb $(STAMPS)/clock_route.sha256
	$(call run_logged,clock_trunk,CLOCK_PASS=trunk $(OPENROAD_ROUTE) flow/clock_route.tcl)
	$(call run_logged,clock_leaf,CLOCK_PASS=leaf $(OPENROAD_ROUTE) flow/clock_route.tcl)
	-ODB=$@ $(OPENROAD) scripts/clock_layers.tcl > $(LOGS)/clock_layers_pass.log 2>&1
	@grep -E '^(PASS|FAIL) ' $(LOGS)/clock_layers_pass.log | sed 's/^/  clock pass: /'

# Detailed routing
droute: $(FLOW)/routed.odb
$(FLOW)/routed.odb: $(FLOW)/groute.odb $(STAMPS)/droute.sha256
	$(call run_logged,droute,$(OPENROAD_ROUTE) flow/droute.tcl)

# Routed ECO in two rounds, then Vt swaps
# Round 1 moves output port buffers, repairs data slew and strengthens slow
# clock drivers; round 2 pads hold, sizes for setup and repairs slew on
# round 1's extracted parasitics. Each round routes its changed nets and
# extracts. The last step swaps Vt on round 2's parasitics, which keeps
# every route: a session in shift mode lists the swaps of its failing
# paths, and the functional session applies them with its own.
eco: $(FLOW)/eco.odb
$(FLOW)/eco1.odb $(FLOW)/eco1.spef &: $(FLOW)/routed.odb $(STAMPS)/eco1.sha256
	$(call run_logged,eco_round1,ECO_ROUND=1 $(OPENROAD) flow/eco_round.tcl)
$(FLOW)/eco2.odb $(FLOW)/eco2.spef &: $(FLOW)/eco1.odb $(FLOW)/eco1.spef $(STAMPS)/eco2.sha256
	$(call run_logged,eco_round2,ECO_ROUND=2 $(OPENROAD) flow/eco_round.tcl)
$(FLOW)/eco.odb: $(FLOW)/eco2.odb $(FLOW)/eco2.spef $(STAMPS)/eco.sha256
	$(call run_logged,eco_shift,$(OPENROAD) flow/eco_shift.tcl)
	$(call run_logged,eco,$(OPENROAD) flow/eco.tcl)

# Fill, final database and GDS
include flow/finish.mk

# Hand-off views: LEF abstract, netlist, SDC, and Liberty and SPEF per corner
include flow/views.mk

# Picture of the placed layout
image: $(FLOW)/placed.png
$(FLOW)/placed.png: $(FLOW)/placed.odb flow/render.py
	echo "read_db $(FLOW)/placed.odb; write_def $(FLOW)/placed.def; exit" | openroad -no_init > $(LOGS)/image.log 2>&1
	DEF=$(FLOW)/placed.def PNG=$@ klayout -zz -r flow/render.py > /dev/null

# Picture of the routed layout
routed-image: $(FLOW)/final.png
$(FLOW)/final.png: $(FLOW)/final.def flow/render.py
	DEF=$(FLOW)/final.def PNG=$@ STYLE=routed klayout -zz -r flow/render.py > /dev/null

# Checks
check-floorplan: $(FLOW)/placed.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

signoff-fast:
	signoff run signoff/fluke_qrd.toml --only lock,design,bench,mutants,coverage -j 4

# Early sign-off on the placed database, then the grade check on the
# constraints as sign-off read them
# Every mode and corner is timed in a single-threaded run of its own, so
# six jobs time all six at once. The default leaves room for a flow run.
EARLY_JOBS ?= 4
early: $(FLOW)/placed.odb
	signoff run signoff/fluke_qrd.toml --early $(FLOW)/placed.odb -j $(EARLY_JOBS)
	python3 scripts/check_grade.py $(BUILD)/signoff/fluke_qrd.early

# Sign-off
# The command runs every check on the final database and GDS. The project's
# own checks then cover what it does not measure. Every one of them runs,
# and the target fails if any failed.

# The views and the figures that the integration notes take from them are
# built beside the sign-off run, which reads none of them. The figures that
# read the sign-off report follow the run.
# SIGNOFF_ARGS takes --record for the run that the README reports.
SIGNOFF_JOBS ?= 4
SIGNOFF_ARGS ?=

signoff: $(FLOW)/final.gds
	@mkdir -p $(LOGS); status=0; \
	{ $(MAKE) --no-print-directory views views-compare && $(MAKE) --no-print-directory -j 3 $(DOC_VIEW_FIGURES); } \
		> $(LOGS)/views_all.log 2>&1 & views=$$!; \
	signoff run signoff/fluke_qrd.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	wait $$views || { status=1; tail -20 $(LOGS)/views_all.log; }; \
	$(MAKE) --no-print-directory doc-figures || status=1; \
	$(MAKE) --no-print-directory --keep-going -j 4 --output-sync=target $(OWN_CHECKS) || status=1; \
	exit $$status

# Scan shift through every chain of the final netlist
check-scan-shift: $(FLOW)/final.v
	scripts/scan_shift.sh $(FLOW)/final.v $(FLOW)/scan_chains.txt 2>&1 | tee $(LOGS)/scan_shift.log

# Four-state reset simulation
check-reset-x:
	@mkdir -p $(LOGS)
	scripts/reset_x.sh 2>&1 | tee $(LOGS)/reset_x.log

# Synchronized resets change only at an edge of their own clock
check-reset-edge:
	@mkdir -p $(LOGS)
	scripts/reset_edge.sh 2>&1 | tee $(LOGS)/reset_edge.log

# Boundary-cell and internal-cell latency against the limits of the specification
check-latency:
	@mkdir -p $(LOGS)
	scripts/cell_latency.sh 2>&1 | tee $(LOGS)/cell_latency.log

# Grade settings in the constraints as the full sign-off run read them
check-grade:
	python3 scripts/check_grade.py $(BUILD)/signoff/fluke_qrd 2>&1 | tee $(LOGS)/check_grade.log

# Routed clock length per layer, trunk and leaf
check-clock-layers: $(FLOW)/final.odb
	ODB=$(FLOW)/final.odb $(OPENROAD) scripts/clock_layers.tcl 2>&1 | tee $(LOGS)/clock_layers.log

# Clock skew and insertion delay at SS on the extracted parasitics
check-clock: $(FLOW)/final.odb $(VIEWS_DIR)/fluke_qrd_SS.spef
	ODB=$(FLOW)/final.odb SPEF=$(VIEWS_DIR)/fluke_qrd_SS.spef MODE=func CORNER=SS \
		$(OPENROAD) scripts/check_clock.tcl 2>&1 | tee $(LOGS)/check_clock.log

# Clock pin slew at every corner on the extracted parasitics
# Each corner is timed in a session of its own, and the target fails if
# any corner fails or ends without its verdict.
CLOCK_SLEW_CORNERS := SS TT FF

check-clock-slew: $(FLOW)/final.odb $(BUILD)/grade/grade.sdc \
		$(foreach corner,$(CLOCK_SLEW_CORNERS),$(VIEWS_DIR)/fluke_qrd_$(corner).spef)
	@mkdir -p $(LOGS); status=0; \
	for corner in $(CLOCK_SLEW_CORNERS); do \
		log=$(LOGS)/check_clock_slew_$$corner.log; \
		ODB=$(FLOW)/final.odb SPEF=$(VIEWS_DIR)/fluke_qrd_$$corner.spef CORNER=$$corner \
			$(OPENROAD) scripts/check_clock_slew.tcl 2>&1 | tee $$log || status=1; \
		grep -q -E "^(PASS|FAIL) clock slew at $$corner:" $$log || { echo "FAIL clock slew at $$corner: no verdict in $$log"; status=1; }; \
	done; \
	exit $$status

# SLVT share and utilization
check-cells: $(FLOW)/final.odb
	ODB=$(FLOW)/final.odb START_ODB=$(FLOW)/scan.odb $(OPENROAD) scripts/check_cells.tcl 2>&1 | tee $(LOGS)/check_cells.log

# Continuous integration
# The RTL checks, the reset edge watch and the flow up to placement share
# no files, so .ci/run builds this target with make -j. The flow keeps its
# own thread counts, so CI places exactly what make signoff places.
ci-flow: cells check-floorplan check-reset-edge check-latency

ci: signoff-fast ci-flow early

clean-flow:
	rm -rf $(BUILD)/orfs $(BUILD)/synth $(FLOW) $(STAMPS)
