# Hand-off views
# Include after BUILD, FLOW, STAMPS, LOGS, CONSTRAINTS, OPENROAD, run_logged
# and content_stamp are defined. Each view is written by an OpenROAD session
# of its own from the routed database. VIEWS_ODB and VIEWS_DIR can name
# another database and folder.

VIEWS_DIR ?= $(BUILD)/views
VIEWS_ODB ?= $(FLOW)/final.odb

# Commit and run named in each view
# A checkout with changes to tracked files counts as dirty. The files that
# make signoff itself writes (the integration notes' figures and the
# recorded sign-off figures) are left out, since otherwise the views built
# after them in the same run would name a dirty commit. RUN names the run
# and defaults to the commit.
COMMIT := $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD -- . ':!doc/generated' ':!runs/signoff.csv' || echo -dirty)
RUN ?= $(COMMIT)

VIEW_CORNERS := SS TT FF
VIEW_SESSION = FLOW_HOME=$(FLOW_HOME) ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) COMMIT=$(COMMIT) RUN=$(RUN) \
	$(OPENROAD) flow/views.tcl
VIEW_MODELS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/fluke_qrd_$(corner).lib)
VIEW_FILES := $(VIEWS_DIR)/fluke_qrd.lef $(VIEWS_DIR)/fluke_qrd.v $(VIEWS_DIR)/fluke_qrd_func.sdc $(VIEW_MODELS) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/fluke_qrd_$(corner).spef)

$(eval $(call content_stamp,views,flow/views.tcl))
$(eval $(call content_stamp,views_timing,flow/views.tcl constraints/views.sdc $(CONSTRAINTS)))

# Write the views again for another commit or run, so that their headers
# stay true
$(STAMPS)/views_run.txt: FORCE
	@mkdir -p $(STAMPS)
	@echo "$(COMMIT) $(RUN)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Views are for commit $(COMMIT), run $(RUN)"; fi

.PHONY: views views-lef views-netlist views-sdc views-timing views-compare clock-report

# Run one session at a time, since each holds the whole block
.NOTPARALLEL: views views-timing views-compare

views: $(VIEW_FILES) $(VIEWS_DIR)/fluke_qrd.pins.rpt
views-lef: $(VIEWS_DIR)/fluke_qrd.lef
views-netlist: $(VIEWS_DIR)/fluke_qrd.v
views-sdc: $(VIEWS_DIR)/fluke_qrd_func.sdc
views-timing: $(VIEW_MODELS)

# Abstract
$(VIEWS_DIR)/fluke_qrd.lef: $(VIEWS_ODB) $(STAMPS)/views.sha256 $(STAMPS)/views_run.txt
	$(call run_logged,views_lef,VIEW=lef $(VIEW_SESSION))

# Netlist without physical-only cells
$(VIEWS_DIR)/fluke_qrd.v: $(VIEWS_ODB) $(STAMPS)/views.sha256 $(STAMPS)/views_run.txt
	$(call run_logged,views_netlist,VIEW=netlist $(VIEW_SESSION))

# Timing model and parasitics of one corner
# Each corner needs a session of its own. With several corners loaded,
# the fast model takes the slow clock-to-output.
$(VIEWS_DIR)/fluke_qrd_%.lib $(VIEWS_DIR)/fluke_qrd_%.spef: $(VIEWS_ODB) $(BUILD)/grade/grade.sdc $(STAMPS)/views_timing.sha256 \
		$(STAMPS)/views_run.txt
	$(call run_logged,views_$*,VIEW=timing CORNER=$* $(VIEW_SESSION))

# Functional constraints as read, on the SS parasitics
$(VIEWS_DIR)/fluke_qrd_func.sdc: $(VIEWS_ODB) $(VIEWS_DIR)/fluke_qrd_SS.spef $(BUILD)/grade/grade.sdc $(STAMPS)/views_timing.sha256 \
		$(STAMPS)/views_run.txt
	$(call run_logged,views_sdc,VIEW=sdc $(VIEW_SESSION))

# Pins of the abstract and the models against the netlist's ports, and
# the abstract against the pin plan, obstructions and supply pins
$(VIEWS_DIR)/fluke_qrd.pins.rpt: $(VIEWS_DIR)/fluke_qrd.lef $(VIEWS_DIR)/fluke_qrd.v $(VIEW_MODELS)
	$(call run_logged,views_check,VIEW=check $(VIEW_SESSION))
	@grep -E '^(Netlist|fluke_qrd)' $(LOGS)/views_check.log

# Timing models against the block's own timing
# Each side and corner is timed in a session of its own
COMPARE_CORNERS := SS FF
COMPARE_FILES := $(foreach corner,$(COMPARE_CORNERS),$(VIEWS_DIR)/compare/model_$(corner).txt $(VIEWS_DIR)/compare/block_$(corner).txt)

views-compare: $(VIEWS_DIR)/fluke_qrd_compare.rst

$(VIEWS_DIR)/compare/model_%.txt: $(VIEWS_DIR)/fluke_qrd_%.lib $(VIEWS_DIR)/fluke_qrd.lef $(VIEWS_DIR)/fluke_qrd.v $(STAMPS)/views_timing.sha256
	$(call run_logged,compare_model_$*,VIEW=compare SIDE=model CORNER=$* $(VIEW_SESSION))

$(VIEWS_DIR)/compare/block_%.txt: $(VIEWS_ODB) $(VIEWS_DIR)/fluke_qrd_%.spef $(BUILD)/grade/grade.sdc $(STAMPS)/views_timing.sha256
	$(call run_logged,compare_block_$*,VIEW=compare SIDE=block CORNER=$* $(VIEW_SESSION))

$(VIEWS_DIR)/fluke_qrd_compare.rst: $(COMPARE_FILES)
	$(call run_logged,compare_table,VIEW=compare_table $(VIEW_SESSION))
	@cat $@

# Routed clock length per layer
# The report ends with the judgement of trunk wire below M5, and the target
# fails with it. check-clock-layers judges the other layer rules.
CLOCK_REPORT := $(VIEWS_DIR)/fluke_qrd_clock_layers.rpt

clock-report: $(VIEWS_ODB)
	@mkdir -p $(VIEWS_DIR) $(LOGS)
	@echo "Running clock_report, log in $(LOGS)/clock_report.log"
	@ODB=$(VIEWS_ODB) FLOW_HOME=$(FLOW_HOME) $(OPENROAD) scripts/clock_layers.tcl > $(LOGS)/clock_report.log 2>&1 || true
	@{ echo "fluke_qrd routed clock length, commit $(COMMIT), run $(RUN)"; \
		sed -n '/^Routed clock wire/,/^clock_layers: /p' $(LOGS)/clock_report.log | grep -v -e '^clock_layers: ' -e 'trunk wire below'; \
		grep 'trunk wire below' $(LOGS)/clock_report.log; } > $(CLOCK_REPORT)
	@cat $(CLOCK_REPORT)
	@tail -1 $(CLOCK_REPORT) | grep -q '^PASS .*trunk wire below' || (echo "clock-report: FAIL"; exit 1)

# Figures of the integration notes
# The figures read the views as they stand and never build them, so that
# views in another folder (VIEWS_DIR) stay untouched. A stamp of the views'
# content starts the clock sessions again when the views change.
DOC_GENERATED := doc/generated
DOC_BUILD := $(BUILD)/doc
DOC_VIEW_FIGURES := $(addprefix $(DOC_GENERATED)/,pin_spans.rst clock_insertion.rst views_compare.rst)
DOC_FIGURES := $(DOC_VIEW_FIGURES) $(DOC_GENERATED)/integration_figures.rst
SIGNOFF_REPORT := $(BUILD)/signoff/fluke_qrd/report.json
PLATFORM_TRACKS := $(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
DOC_CLOCK_LOGS := $(foreach corner,$(VIEW_CORNERS),$(DOC_BUILD)/check_clock_$(corner).log)
DOC_VIEWS := $(VIEWS_ODB) $(VIEWS_DIR)/fluke_qrd.lef $(VIEWS_DIR)/fluke_qrd_compare.rst \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/fluke_qrd_$(corner).spef)

.PHONY: doc-figures

doc-figures: $(DOC_FIGURES)

$(DOC_BUILD)/views.txt: FORCE
	@mkdir -p $(DOC_BUILD)
	@missing=$$(for file in $(DOC_VIEWS); do [ -s $$file ] || echo $$file; done); \
		if [ -n "$$missing" ]; then echo "doc-figures: FAIL missing input" $$missing; exit 1; fi
	@sha256sum $(DOC_VIEWS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Figures are for the views in $(VIEWS_DIR)"; fi

# Insertion delay of one corner
# The three corners can run side by side, so each session takes two
# threads. A failing verdict of check_clock.tcl does not stop the figures,
# but a log without its arrival table fails them.
$(DOC_BUILD)/check_clock_%.log: $(DOC_BUILD)/views.txt $(BUILD)/grade/grade.sdc scripts/check_clock.tcl scripts/targets.tcl \
		$(CONSTRAINTS)
	@echo "Running check_clock at $*, log in $@"
	@ODB=$(VIEWS_ODB) SPEF=$(VIEWS_DIR)/fluke_qrd_$*.spef MODE=func CORNER=$* FLOW_HOME=$(FLOW_HOME) \
		openroad -no_init -threads 2 -exit scripts/check_clock.tcl > $@.new 2>&1; \
		echo "check_clock exit status $$?" >> $@.new
	@mv $@.new $@
	@grep -E '^FAIL |^check_clock: (PASS|FAIL)$$' $@ | sed 's/^/  $* /'

$(DOC_GENERATED)/pin_spans.rst: $(DOC_BUILD)/views.txt scripts/doc_figures.py
	python3 scripts/doc_figures.py pins $(VIEWS_DIR)/fluke_qrd.lef $@

$(DOC_GENERATED)/clock_insertion.rst: $(DOC_CLOCK_LOGS) scripts/doc_figures.py
	python3 scripts/doc_figures.py clocks $@ \
		$(foreach corner,$(VIEW_CORNERS),--corner $(corner) $(DOC_BUILD)/check_clock_$(corner).log $(VIEWS_DIR)/fluke_qrd_$(corner).spef)

$(DOC_GENERATED)/views_compare.rst: $(DOC_BUILD)/views.txt scripts/doc_figures.py
	python3 scripts/doc_figures.py compare $(VIEWS_DIR)/fluke_qrd_compare.rst $@

# Supply pins, pin tracks and IR drop
# The sign-off report changes with every run, so this file is written on
# every call. It needs a whole sign-off run on the views' database.
$(DOC_GENERATED)/integration_figures.rst: $(DOC_BUILD)/views.txt scripts/doc_figures.py FORCE
	python3 scripts/doc_figures.py integration $(VIEWS_DIR)/fluke_qrd.lef $(PLATFORM_TRACKS) $(SIGNOFF_REPORT) $(VIEWS_ODB) $@
