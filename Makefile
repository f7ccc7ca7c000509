# Zunyite-IMD build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp
export YOSYS_MAX_THREADS := 8
THREADS := 8
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
PYTHON := python3

BUILD ?= build/zunyite_imd
export BUILD_DIR := $(BUILD)
KIT := build/kit/sram
HASH := $(BUILD)/hash
LOGS := $(BUILD)/logs

RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SETUP := flow/zunyite_imd/setup.tcl
LIBRARY := $(sort $(wildcard flow/lib/*.tcl))
FUNC_SDC := flow/constraints/zunyite_imd.func.sdc
SHIFT_SDC := flow/constraints/zunyite_imd.shift.sdc
SCAN_SDC := flow/constraints/zunyite_imd.scan.sdc

# Run one openroad stage: inputs from STAGE_INPUT, result to STAGE_OUTPUT
define openroad_stage
	@mkdir -p $(LOGS)
	@echo "== $(1): $(2) -> $(3)"
	@start=$$(date +%s); \
	FUNC_SDC=$(FUNC_SDC) STAGE_INPUT=$(2) STAGE_OUTPUT=$(3).tmp \
	    $(OPENROAD) flow/stages/$(1).tcl 2>&1 | tee $(LOGS)/$(1).log; \
	mv $(3).tmp $(3); \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee $(LOGS)/$(1).time
endef

.PHONY: all release synth floorplan place cts route eco eco2 eco3 finish views handoff-tables flow-ci check-floorplan \
    check-routed check-handoff-sdc path-report test flow-tests model-check function-check early-check fourstate scan-shift picture signoff \
    clean FORCE
all: finish

release: $(KIT)/MANIFEST
synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco3.odb
finish: $(BUILD)/final.odb

# CI: through placement, then hold the result to the floorplan and scan targets
flow-ci: place check-floorplan

# Stage inputs, hashed by content; each stage counts only the settings up to its own
synth_settings := $(SETUP)@Design@Kit@Released@Synthesis
floorplan_settings := $(synth_settings)@Constraints@Scan@Floorplan@Power
place_settings := $(floorplan_settings)@Placement
cts_settings := $(place_settings)@Clock
route_settings := $(cts_settings)@Routing
eco_settings := $(route_settings)@ECO
finish_settings := $(eco_settings)@Finishing

release_inputs := flow/sram_release.py
synth_inputs := $(RTL) design.json flow/stages/synth.tcl $(synth_settings) flow/zunyite_imd/abc.script \
    flow/cell_report.py $(KIT)/MANIFEST
floorplan_inputs := $(BUILD)/synth.v flow/stages/floorplan.tcl flow/zunyite_imd/floorplan.tcl \
    $(floorplan_settings) $(LIBRARY) $(FUNC_SDC) $(SCAN_SDC) $(KIT)/MANIFEST
place_inputs := $(BUILD)/floorplan.odb flow/stages/place.tcl $(place_settings) $(LIBRARY) $(FUNC_SDC) $(SCAN_SDC)
cts_inputs := $(BUILD)/place.odb flow/stages/cts.tcl flow/zunyite_imd/clock.tcl $(cts_settings) $(LIBRARY) $(FUNC_SDC) $(SCAN_SDC)
route_inputs := $(BUILD)/cts.odb flow/stages/route.tcl $(route_settings) $(LIBRARY) $(FUNC_SDC) $(SCAN_SDC)
eco_inputs := $(BUILD)/route.odb flow/stages/eco.tcl flow/zunyite_imd/eco.tcl $(eco_settings) $(LIBRARY) \
    $(FUNC_SDC) $(SCAN_SDC)
eco2_inputs := $(BUILD)/eco.odb flow/stages/eco2.tcl flow/stages/eco.tcl flow/zunyite_imd/eco.tcl $(eco_settings) $(LIBRARY) \
    $(FUNC_SDC) $(SCAN_SDC)
eco3_inputs := $(BUILD)/eco2.odb flow/stages/eco3.tcl flow/stages/eco.tcl flow/zunyite_imd/eco.tcl $(eco_settings) $(LIBRARY) \
    $(FUNC_SDC) $(SCAN_SDC)
finish_inputs := $(BUILD)/eco3.odb flow/stages/finish.tcl flow/stages/gds.py $(finish_settings) $(LIBRARY) \
    $(FUNC_SDC) $(SCAN_SDC) $(SHIFT_SDC)

$(HASH)/%.sha: FORCE
	@flow/stamp.sh $@ $($*_inputs)

# Release the SRAM views without the withdrawn macro
$(KIT)/MANIFEST: $(HASH)/release.sha
	$(PYTHON) flow/sram_release.py release --out $(KIT)
	$(PYTHON) flow/sram_release.py check $(KIT)

# Synthesize, report cells by module, flatten
$(BUILD)/synth.v: $(HASH)/synth.sha
	@mkdir -p $(LOGS)
	$(PYTHON) flow/sram_release.py check $(RTL) $(KIT)
	@start=$$(date +%s); \
	RTL_FILES="$(RTL)" yosys -c flow/stages/synth.tcl 2>&1 | tee $(LOGS)/synth.log > /dev/null; \
	echo "synth: $$(( $$(date +%s) - start )) s" | tee $(LOGS)/synth.time
	$(PYTHON) flow/cell_report.py $(BUILD)/reports/synth_stat.json $(BUILD)/reports/cells_by_module.txt
	$(PYTHON) flow/sram_release.py check $@

$(BUILD)/floorplan.odb: $(HASH)/floorplan.sha
	$(call openroad_stage,floorplan,$(BUILD)/synth.v,$@)

$(BUILD)/place.odb: $(HASH)/place.sha
	$(call openroad_stage,place,$(BUILD)/floorplan.odb,$@)

$(BUILD)/cts.odb: $(HASH)/cts.sha
	$(call openroad_stage,cts,$(BUILD)/place.odb,$@)

$(BUILD)/route.odb: $(HASH)/route.sha
	$(call openroad_stage,route,$(BUILD)/cts.odb,$@)

$(BUILD)/eco.odb: $(HASH)/eco.sha
	$(call openroad_stage,eco,$(BUILD)/route.odb,$@)

$(BUILD)/eco2.odb: $(HASH)/eco2.sha
	$(call openroad_stage,eco2,$(BUILD)/eco.odb,$@)

$(BUILD)/eco3.odb: $(HASH)/eco3.sha
	$(call openroad_stage,eco3,$(BUILD)/eco2.odb,$@)

$(BUILD)/final.odb: $(HASH)/finish.sha
	$(call openroad_stage,finish,$(BUILD)/eco3.odb,$@)

# Each stage's hash covers the previous stage's result, so build that first
$(HASH)/synth.sha: $(KIT)/MANIFEST
$(HASH)/floorplan.sha: $(BUILD)/synth.v
$(HASH)/place.sha: $(BUILD)/floorplan.odb
$(HASH)/cts.sha: $(BUILD)/place.odb
$(HASH)/route.sha: $(BUILD)/cts.odb
$(HASH)/eco.sha: $(BUILD)/route.odb
$(HASH)/eco2.sha: $(BUILD)/eco.odb
$(HASH)/eco3.sha: $(BUILD)/eco2.odb
$(HASH)/finish.sha: $(BUILD)/eco3.odb

# Hand-off views: a timing model for each corner, each in its own session, the parasitics and the
# constraints of both modes
VIEWS := $(BUILD)/views
HANDOFF_SDC := $(foreach mode,func shift,$(foreach corner,slow typ fast,$(VIEWS)/zunyite_imd.$(mode).$(corner).sdc))
views: $(VIEWS)/zunyite_imd.slow.lib $(VIEWS)/zunyite_imd.typ.lib $(VIEWS)/zunyite_imd.fast.lib $(HANDOFF_SDC)
	cp $(BUILD)/final.v $(BUILD)/final.gds $(VIEWS)/
	$(PYTHON) flow/sram_release.py check $(VIEWS)/final.v $(VIEWS)/zunyite_imd.lef $(VIEWS)/*.lib
	@ls -l $(VIEWS)

$(VIEWS)/zunyite_imd.%.lib: $(BUILD)/final.odb flow/stages/views.tcl $(FUNC_SDC)
	@mkdir -p $(VIEWS) $(LOGS)
	CORNER=$* VIEW_DIR=$(VIEWS) FUNC_SDC=$(FUNC_SDC) STAGE_INPUT=$(BUILD)/final.odb \
	    $(OPENROAD) flow/stages/views.tcl 2>&1 | tee $(LOGS)/views_$*.log

# Plain SDC of each mode and corner, each in its own session on the parasitics that the models leave
$(VIEWS)/zunyite_imd.%.sdc: $(BUILD)/final.odb flow/stages/handoff_sdc.tcl $(FUNC_SDC) $(SHIFT_SDC) \
    $(VIEWS)/zunyite_imd.slow.lib $(VIEWS)/zunyite_imd.typ.lib $(VIEWS)/zunyite_imd.fast.lib
	@mkdir -p $(VIEWS) $(LOGS)
	MODE=$(basename $*) CORNER=$(subst .,,$(suffix $*)) SDC=flow/constraints/zunyite_imd.$(basename $*).sdc \
	    VIEW_DIR=$(VIEWS) STAGE_INPUT=$(BUILD)/final.odb \
	    $(OPENROAD) flow/stages/handoff_sdc.tcl 2>&1 | tee $(LOGS)/handoff_sdc_$*.log

# Read each hand-off SDC on its own, and time its mode and corner with it and with the project's
check-handoff-sdc: $(HANDOFF_SDC)
	@mkdir -p $(LOGS)
	tests/check_handoff_sdc.sh $(HANDOFF_SDC) 2>&1 | tee $(LOGS)/check_handoff_sdc.log

# Pin and macro tables of the routed block for the integration notes, from the files already written
# RUN=R15 names the run in the tables' header.
RUN :=
handoff-tables: $(BUILD)/final.def $(BUILD)/views/zunyite_imd.lef
	$(PYTHON) flow/handoff_tables.py $^ doc/generated $(if $(RUN),--run $(RUN))

# Hold the placed design and the settings to the floorplan and scan targets
check-floorplan: $(BUILD)/place.odb
	FUNC_SDC=$(FUNC_SDC) STAGE_INPUT=$(BUILD)/place.odb $(OPENROAD) flow/check_floorplan.tcl 2>&1 \
	    | tee $(LOGS)/check_floorplan.log

# What CI runs: model, function checks beside the flow through placement, early sign-off
test:
	@echo "== test: function checks in the background, flow through placement in front"
	@mkdir -p build/logs
	@rm -f build/logs/function-check.status
	@($(MAKE) --no-print-directory function-check > build/logs/function-check.log 2>&1; \
	    echo $$? > build/logs/function-check.status) &
	$(MAKE) --no-print-directory model-check
	$(MAKE) --no-print-directory flow-ci
	$(MAKE) --no-print-directory early-check
	$(MAKE) --no-print-directory fourstate
	@while [ ! -f build/logs/function-check.status ]; do sleep 10; done
	@cat build/logs/function-check.log
	@test "$$(cat build/logs/function-check.status)" = 0 || { echo "test: function checks failed"; exit 1; }
	@echo "test: all passed"

# Reference model self-test, and the committed vectors against a fresh build of them
model-check:
	$(PYTHON) model/zunyite_model.py --selftest
	$(PYTHON) model/cases.py --check

# Lock, design, bench, coverage and mutants on the RTL
function-check:
	signoff run signoff/zunyite_imd.toml --only lock,design,bench,coverage,mutants

# Constraints and taps in every mode on the placed database
early-check: $(BUILD)/place.odb
	signoff run signoff/zunyite_imd.toml --early $(BUILD)/place.odb

# Four-state simulation: no control output unknown after reset
fourstate:
	tests/run_fourstate.sh

# Scan shift through every chain of the placed database
scan-shift: $(BUILD)/place.odb
	tests/run_scan_shift.sh $(BUILD)/place.odb

# Layout picture of the routed block
picture: $(BUILD)/final.odb
	LEFS="$$(realpath $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
	    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(KIT)/lef/*.lef)" \
	    DEF=$(BUILD)/final.def WIDTH=1000 $${PYTHON_EXE:-python3} flow/picture.py $(BUILD)/final.png

# Every stage to GDS and the hand-off views, then the whole sign-off and the project's own checks
# RECORD=--record renews runs/signoff.csv from this run.
RECORD :=
signoff: views
	@status=0; \
	signoff run signoff/zunyite_imd.toml $(RECORD) || status=1; \
	tests/run_scan_shift.sh $(BUILD)/final.odb || status=1; \
	tests/run_fourstate.sh || status=1; \
	$(MAKE) --no-print-directory check-routed || status=1; \
	$(MAKE) --no-print-directory check-handoff-sdc || status=1; \
	echo "signoff: own checks and sign-off done, status $$status"; \
	exit $$status

# scan_en in shift mode and the clear paths into the other clock, timed on the final block and its
# extraction at each corner
path-report: views
	for corner in slow typ fast; do \
	    CORNER=$$corner $(OPENROAD) flow/path_report.tcl 2>&1 | tee $(LOGS)/path_report.$$corner.log > /dev/null; \
	done
	grep -H "slack\|reaches\|Clear paths\|(MET)\|(VIOLATED)" $(BUILD)/reports/path_report.*.rpt

# Hold the routed design to the floorplan and scan targets
check-routed: $(BUILD)/final.odb
	FUNC_SDC=$(FUNC_SDC) STAGE_INPUT=$(BUILD)/final.odb $(OPENROAD) flow/check_floorplan.tcl 2>&1 \
	    | tee $(LOGS)/check_routed.log

# The flow's own checks, each on its bad inputs
flow-tests: $(BUILD)/place.odb
	tests/test_withdrawn_macro.sh
	tests/test_flow_checks.sh
	tests/test_check_floorplan.sh
	tests/test_handoff_sdc.sh

clean:
	rm -rf $(BUILD) $(KIT)
