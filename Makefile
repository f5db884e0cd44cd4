# Saltpeter-FBC build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN := fbc
BUILD ?= build/$(DESIGN)
THREADS ?= 4
FUNC_SDC ?= constraints/func.sdc
OPENROAD := openroad -threads $(THREADS) -no_init -no_splash -exit
OPENROAD_PYTHON := openroad -python -no_splash -exit
PYTHON_EXE ?= python3

# Each tool run adds its wall time and peak memory to one list, where the
# machine has GNU time.
STAGE_TIMES := build/stage-times.txt
timed = $(if $(wildcard /usr/bin/time),/usr/bin/time -a -o $(STAGE_TIMES) -f '$(1) %e s %M kB',)

include flow/synth.mk
include flow/ci.mk

NETLIST ?= $(SYNTH_DIR)/$(DESIGN).v
export DESIGN BUILD NETLIST FUNC_SDC

.PHONY: all floorplan place cts groute route eco finish flow-timing views update-views handoff signoff picture ci-flow check-floorplan \
  check-floorplan-fails stage-inputs
all: finish views flow-timing
floorplan: $(BUILD)/floorplan/$(DESIGN).odb
place: $(BUILD)/place/$(DESIGN).odb
cts: $(BUILD)/cts/$(DESIGN).odb
groute: $(BUILD)/groute/$(DESIGN).odb
route: $(BUILD)/route/$(DESIGN).odb
eco: $(BUILD)/eco/$(DESIGN).odb
finish: $(BUILD)/final/$(DESIGN).gds

# Stages
# Each stage's stamp holds the sha256 of its inputs and is rewritten only
# when one of them changes in content, so a stage reruns on a real change
# and not on a file's date.
FLOORPLAN_INPUTS := $(NETLIST) flow/setup.tcl flow/scan.tcl flow/floorplan.tcl flow/power_grid.tcl
PLACE_INPUTS := $(BUILD)/floorplan/$(DESIGN).odb $(FUNC_SDC) flow/setup.tcl flow/scan.tcl flow/ports.tcl flow/place.tcl

$(BUILD)/floorplan/inputs.sha256: $(FLOORPLAN_INPUTS) stage-inputs
	@mkdir -p $(@D)
	@sha256sum $(FLOORPLAN_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/floorplan/inputs.sha256
	$(call timed,floorplan) $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(@D)/floorplan.log

$(BUILD)/place/inputs.sha256: $(PLACE_INPUTS) stage-inputs
	@mkdir -p $(@D)
	@sha256sum $(PLACE_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/place/$(DESIGN).odb: $(BUILD)/place/inputs.sha256
	$(call timed,place) $(OPENROAD) flow/place.tcl 2>&1 | tee $(@D)/place.log

CTS_INPUTS := $(BUILD)/place/$(DESIGN).odb $(FUNC_SDC) flow/setup.tcl flow/repair.tcl flow/clock.tcl
GROUTE_INPUTS := $(BUILD)/cts/$(DESIGN).odb $(FUNC_SDC) flow/setup.tcl flow/repair.tcl flow/global_route.tcl
ROUTE_INPUTS := $(BUILD)/groute/$(DESIGN).odb $(FUNC_SDC) flow/setup.tcl flow/route.tcl
ECO_INPUTS := $(BUILD)/route/$(DESIGN).odb $(FUNC_SDC) flow/setup.tcl flow/extract.tcl flow/ports.tcl flow/repair.tcl flow/eco.tcl
FINAL_INPUTS := $(BUILD)/eco/$(DESIGN).odb $(FUNC_SDC) flow/setup.tcl flow/finish.tcl flow/stream.py

$(BUILD)/cts/inputs.sha256: $(CTS_INPUTS) stage-inputs
	@mkdir -p $(@D)
	@sha256sum $(CTS_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/cts/inputs.sha256
	$(call timed,cts) $(OPENROAD) flow/clock.tcl 2>&1 | tee $(@D)/cts.log

$(BUILD)/groute/inputs.sha256: $(GROUTE_INPUTS) stage-inputs
	@mkdir -p $(@D)
	@sha256sum $(GROUTE_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/groute/$(DESIGN).odb: $(BUILD)/groute/inputs.sha256
	$(call timed,groute) $(OPENROAD) flow/global_route.tcl 2>&1 | tee $(@D)/groute.log

# Detailed routing and the ECO run on 12 threads, the other stages on 4. The
# router repeats its result only at the same thread count, so these defaults
# are the counts that built the signed-off block.
ROUTE_THREADS ?= 12

$(BUILD)/route/inputs.sha256: $(ROUTE_INPUTS) stage-inputs
	@mkdir -p $(@D)
	@sha256sum $(ROUTE_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/route/$(DESIGN).odb: $(BUILD)/route/inputs.sha256
	$(call timed,route) openroad -threads $(ROUTE_THREADS) -no_init -no_splash -exit flow/route.tcl 2>&1 | tee $(@D)/route.log

# Timing ECO on the routed database, from its own extraction
$(BUILD)/eco/inputs.sha256: $(ECO_INPUTS) stage-inputs
	@mkdir -p $(@D)
	@sha256sum $(ECO_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/eco/$(DESIGN).odb: $(BUILD)/eco/inputs.sha256
	$(call timed,extract) $(OPENROAD) flow/extract.tcl 2>&1 | tee $(@D)/extract.log
	$(call timed,eco) openroad -threads $(ROUTE_THREADS) -no_init -no_splash -exit flow/eco.tcl 2>&1 | tee $(@D)/eco.log

# The final database, DEF, netlist and parasitics, then the GDS
$(BUILD)/final/inputs.sha256: $(FINAL_INPUTS) stage-inputs
	@mkdir -p $(@D)
	@sha256sum $(FINAL_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/final/$(DESIGN).odb: $(BUILD)/final/inputs.sha256
	$(call timed,finish) $(OPENROAD) flow/finish.tcl 2>&1 | tee $(@D)/finish.log

$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/$(DESIGN).odb
	$(call timed,stream) klayout -b -r flow/stream.py -rd definition=$(BUILD)/final/$(DESIGN).def -rd output=$@ \
	  2>&1 | tee $(@D)/stream.log

# The flow's own worst slacks on the final block, in each mode and corner, to
# set beside sign-off's
FLOW_TIMING_INPUTS := $(BUILD)/final/$(DESIGN).odb $(BUILD)/final/$(DESIGN).spef $(FUNC_SDC) constraints/shift.sdc \
  flow/setup.tcl flow/final_timing.tcl
flow-timing: $(BUILD)/final/timing.txt
$(BUILD)/final/timing.txt: $(FLOW_TIMING_INPUTS)
	@rm -f $@
	for mode in func:$(FUNC_SDC) shift:constraints/shift.sdc; do \
	  MODE=$${mode%%:*} MODE_SDC=$${mode#*:} REPORT=$(@D)/timing_$${mode%%:*}.txt \
	    $(OPENROAD) flow/final_timing.tcl > $(@D)/timing_$${mode%%:*}.log 2>&1 \
	    || { tail -n 20 $(@D)/timing_$${mode%%:*}.log; exit 1; }; \
	done
	{ cat $(@D)/timing_func.txt; tail -n +2 $(@D)/timing_shift.txt; } > $@.new
	mv $@.new $@
	cat $@

# The final stage writes its DEF, netlist and parasitics beside the database.
$(BUILD)/final/$(DESIGN).def $(BUILD)/final/$(DESIGN).v $(BUILD)/final/$(DESIGN).spef: $(BUILD)/final/$(DESIGN).odb
	@test -f $@

# Hand-off views
# The constraints of each mode with the abstract, then the timing model of
# each corner in a late and an early view, each in an OpenROAD session of
# its own. The models take their clocks, drivers, loads and derates from the
# functional constraints as written here.
VIEWS := $(BUILD)/views
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_MODELS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib)
VIEW_EARLY_MODELS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner)_early.lib)
VIEW_FILES := $(VIEWS)/$(DESIGN).lef $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc) \
  $(VIEW_MODELS) $(VIEW_EARLY_MODELS)
VIEWS_INPUTS := $(BUILD)/final/$(DESIGN).odb $(BUILD)/final/$(DESIGN).spef $(FUNC_SDC) constraints/shift.sdc \
  flow/setup.tcl flow/views.tcl flow/timing_model.py

views: $(VIEW_FILES)

$(VIEWS)/inputs.sha256: $(VIEWS_INPUTS) stage-inputs
	@mkdir -p $(@D)
	@sha256sum $(VIEWS_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(VIEWS)/$(DESIGN)_func.sdc: $(VIEWS)/inputs.sha256
	VIEW_MODE=func VIEW_SDC=$(FUNC_SDC) $(call timed,views_func) $(OPENROAD) flow/views.tcl 2>&1 | tee $(@D)/views_func.log
$(VIEWS)/$(DESIGN).lef: $(VIEWS)/$(DESIGN)_func.sdc
	@test -f $@
$(VIEWS)/$(DESIGN)_shift.sdc: $(VIEWS)/inputs.sha256
	VIEW_MODE=shift VIEW_SDC=constraints/shift.sdc $(call timed,views_shift) $(OPENROAD) flow/views.tcl 2>&1 | tee $(@D)/views_shift.log
$(VIEW_MODELS): $(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/inputs.sha256 $(VIEWS)/$(DESIGN)_func.sdc
	VIEW_CORNER=$* $(call timed,views_$*) $(OPENROAD) flow/views.tcl 2>&1 | tee $(@D)/views_$*.log
$(VIEW_EARLY_MODELS): $(VIEWS)/$(DESIGN)_%_early.lib: $(VIEWS)/$(DESIGN)_%.lib
	@test -f $@

# The committed copies in views/, which sign-off compares with the ones just
# built
update-views: $(VIEW_FILES)
	cp $(VIEW_FILES) views/

# Hand-off
# The final database's netlist, DEF, GDS and parasitics with the views, in
# one folder with the size and checksum of each file. The kit has one set of
# extraction rules (rcx_patterns.rules, one density model), so one SPEF serves
# SS, TT and FF.
HANDOFF := $(BUILD)/handoff
HANDOFF_FILES := $(BUILD)/final/$(DESIGN).v $(BUILD)/final/$(DESIGN).def $(BUILD)/final/$(DESIGN).gds \
  $(BUILD)/final/$(DESIGN).spef $(VIEW_FILES)

handoff: check-names $(HANDOFF)/manifest.txt

$(HANDOFF)/inputs.sha256: $(HANDOFF_FILES) stage-inputs
	@mkdir -p $(@D)
	@sha256sum $(HANDOFF_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(HANDOFF)/manifest.txt: $(HANDOFF)/inputs.sha256
	find $(@D) -mindepth 1 -maxdepth 1 ! -name inputs.sha256 -delete
	cp $(HANDOFF_FILES) $(@D)/
	cd $(@D) && for file in $(notdir $(HANDOFF_FILES)); do \
	  printf '%12d  %s  %s\n' $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1) $$file; done > $(@F)
	cat $@

# Hand-off notes
# The outline, pin and supply tables, generated from the abstract
.PHONY: pin-map
pin-map: $(BUILD)/views/$(DESIGN)_SS.lib
	$(PYTHON_EXE) scripts/pin_map.py $(BUILD)/views/$(DESIGN).lef doc/handoff.rst

# Insertion delay, mean latency and skew of both clocks on the final block at
# each corner, for the integrator's balancing; reported, not judged.
.PHONY: clock-insertion
clock-insertion: $(BUILD)/final/$(DESIGN).odb
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/clock-insertion.txt
	for corner in SS TT FF; do \
	  CHECK_DESIGN=$(BUILD)/final/$(DESIGN).odb CHECK_SDC=$(FUNC_SDC) CHECK_SPEF=$(FINAL_SPEF) CHECK_CORNER=$$corner \
	  $(OPENROAD) scripts/check_clock_tree.tcl 2>&1 | grep -v '^\[INFO' | tee -a $(CHECKS)/clock-insertion.txt || exit 1; \
	done

# The window around each clk edge at the pin in which scan_en may not change,
# which the shift constraints leave untimed by holding it at 1
.PHONY: scan-enable-timing
scan-enable-timing: $(BUILD)/final/$(DESIGN).odb
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/scan-enable-timing.txt
	for corner in SS TT FF; do \
	  CHECK_DESIGN=$(BUILD)/final/$(DESIGN).odb CHECK_SDC=constraints/shift.sdc CHECK_SPEF=$(FINAL_SPEF) CHECK_CORNER=$$corner \
	  $(OPENROAD) scripts/scan_enable_timing.tcl 2>&1 | grep -v '^\[INFO' | tee -a $(CHECKS)/scan-enable-timing.txt || exit 1; \
	done

# Sign-off
# The run empties its folder first, so its stamp and log stand beside it. A
# run that reached a verdict keeps its log, even a failing one, so that make
# runs it again only when one of its inputs changes. A run that stopped or
# could not read its configuration (SIGNOFF ERROR) leaves its log under
# another name, and make runs it again.
SIGNOFF_DIR ?= build/signoff/$(DESIGN)
SIGNOFF_INPUTS := $(BUILD)/final/$(DESIGN).odb $(BUILD)/final/$(DESIGN).gds $(NETLIST) design.json \
  $(SYNTH_RTL) $(wildcard signoff/* constraints/*.sdc tb/* sim/* model/*.py tests/cases/* tests/faults/* views/*) doc/interface.rst \
  $(VIEW_FILES)
.PRECIOUS: $(SIGNOFF_DIR).log

# The hand-off comes first, since sign-off compares the committed views with
# the ones it builds. Hand-off, sign-off and the project's checks all run,
# whatever the others' verdicts.
signoff:
	@status=0; $(MAKE) --no-print-directory handoff || status=1; \
	  $(MAKE) --no-print-directory flow-timing || status=1; \
	  $(MAKE) --no-print-directory $(SIGNOFF_DIR).log || status=1; \
	  $(MAKE) --no-print-directory check-targets || status=1; exit $$status

$(SIGNOFF_DIR).sha256: $(SIGNOFF_INPUTS) stage-inputs
	@mkdir -p $(@D)
	@sha256sum $(SIGNOFF_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SIGNOFF_FLAGS passes --release or --record to the run; sign-off takes only
# one of them at a time, since a release run compares with the record.
# Sign-off's figures do not depend on its job count, so it takes every core
# that the layout stages have left.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= $(shell nproc)
$(SIGNOFF_DIR).log: $(SIGNOFF_DIR).sha256
	@rm -f $@ $(SIGNOFF_DIR).unfinished.log
	$(call timed,signoff) signoff run signoff/$(DESIGN).toml --out $(SIGNOFF_DIR) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	  2>&1 | tee $(SIGNOFF_DIR).unfinished.log; status=$$?; \
	  if grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL)' $(SIGNOFF_DIR).unfinished.log; then \
	    mv $(SIGNOFF_DIR).unfinished.log $@; fi; exit $$status

stage-inputs:

# Layout pictures of the placed and the routed block, and the routed block's
# congestion map
picture: $(BUILD)/place/$(DESIGN).png $(BUILD)/final/$(DESIGN).png $(BUILD)/final/congestion.png
$(BUILD)/place/$(DESIGN).png: $(BUILD)/place/$(DESIGN).odb flow/layout_picture.py
	$(PYTHON_EXE) flow/layout_picture.py $(BUILD)/place/$(DESIGN).def $@
$(BUILD)/final/$(DESIGN).png: $(BUILD)/final/$(DESIGN).odb flow/layout_picture.py
	$(PYTHON_EXE) flow/layout_picture.py $(BUILD)/final/$(DESIGN).def $@
$(BUILD)/final/congestion.png: $(BUILD)/final/$(DESIGN).odb flow/congestion_map.py
	$(PYTHON_EXE) flow/congestion_map.py $(BUILD)/final/$(DESIGN).def $@ | tee $(@D)/congestion.txt

# Checks
# CI runs the flow through placement. It fails on a constraint that matches
# nothing, and place.tcl on an unconstrained endpoint, an illegal placement or
# an unconnected supply pin.
ci-flow: place check-floorplan
	@! grep -E '\[WARNING STA-[0-9]+\].*not found' $(BUILD)/place/place.log

check-floorplan: $(BUILD)/place/$(DESIGN).odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(BUILD)/floorplan/$(DESIGN).odb $(BUILD)/place/$(DESIGN).odb

# The check must reject a placed design with an unmirrored west SRAM and a
# cut chain, for those two reasons and no other.
check-floorplan-fails: $(BUILD)/place/$(DESIGN).odb
	@mkdir -p $(BUILD)/check-floorplan-fails
	$(OPENROAD) tests/cases/floorplan_bad.tcl
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(BUILD)/floorplan/$(DESIGN).odb \
	  $(BUILD)/check-floorplan-fails/place.odb > $(BUILD)/check-floorplan-fails/report.txt; \
	  status=$$?; cat $(BUILD)/check-floorplan-fails/report.txt; [ $$status -eq 1 ]
	grep -q 'west column wants MY' $(BUILD)/check-floorplan-fails/report.txt
	grep -q 'chain 0 does not reach scan_out' $(BUILD)/check-floorplan-fails/report.txt

# Project checks
# The targets that sign-off does not measure, each with a report in
# $(CHECKS). Each *-fails target shows its check rejecting a small bad input
# kept in tests/cases. The checks read the final database unless CHECK_STAGE
# names another stage.
CHECKS := $(BUILD)/checks
CHECK_STAGE ?= final
CHECK_DB = $(BUILD)/$(CHECK_STAGE)/$(DESIGN).odb
CLOCK_TREE_STAGES ?= cts final
FINAL_SPEF ?= $(BUILD)/final/$(DESIGN).spef
CHECK_TARGETS := check-slvt check-gating check-clock-tree check-utilization check-power check-four-state check-scan \
  check-names check-abstract check-models

.PHONY: check-targets check-fails $(CHECK_TARGETS) $(addsuffix -fails,$(CHECK_TARGETS))

# Every check runs even after a miss, and the summary lists each verdict.
check-targets:
	@status=0; for target in $(CHECK_TARGETS); do $(MAKE) --no-print-directory $$target || status=1; done; \
	  echo "Project checks:"; for target in $(CHECK_TARGETS); do \
	    report=$(CHECKS)/$${target#check-}.txt; \
	    printf '  %-20s %s\n' $$target "$$(grep -E '^(PASS|FAIL|cannot run)' $$report 2>/dev/null | tail -1 || echo 'no report')"; \
	  done; exit $$status

check-fails:
	@status=0; for target in $(addsuffix -fails,$(CHECK_TARGETS)); do $(MAKE) --no-print-directory $$target || status=1; done; exit $$status

check-slvt: $(CHECK_DB)
	@mkdir -p $(CHECKS)
	$(OPENROAD_PYTHON) scripts/check_slvt.py $(CHECK_DB) 2>&1 | tee $(CHECKS)/slvt.txt

check-slvt-fails:
	@mkdir -p $(CHECKS)
	$(OPENROAD_PYTHON) scripts/check_slvt.py tests/cases/slvt_bad.v > $(CHECKS)/slvt-fails.txt 2>&1; \
	  status=$$?; cat $(CHECKS)/slvt-fails.txt; [ $$status -eq 1 ]
	grep -q '^slvt_share_pct 75.00 of 4 cells' $(CHECKS)/slvt-fails.txt

check-gating: $(CHECK_DB)
	@mkdir -p $(CHECKS)
	$(OPENROAD_PYTHON) scripts/check_gating.py $(CHECK_DB) 2>&1 | tee $(CHECKS)/gating.txt

check-gating-fails:
	@mkdir -p $(CHECKS)
	$(OPENROAD_PYTHON) scripts/check_gating.py tests/cases/gating_bad.v > $(CHECKS)/gating-fails.txt 2>&1; \
	  status=$$?; cat $(CHECKS)/gating-fails.txt; [ $$status -eq 1 ]
	grep -q '^gated_flops_pct 25.00 of 4 flops' $(CHECKS)/gating-fails.txt

# The SPEF is read where the stage has one; a routed stage without it is
# extracted, and an unrouted one estimated from placement.
check-clock-tree: $(foreach stage,$(CLOCK_TREE_STAGES),$(BUILD)/$(stage)/$(DESIGN).odb)
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/clock-tree.txt
	status=0; for stage in $(CLOCK_TREE_STAGES); do \
	  CHECK_DESIGN=$(BUILD)/$$stage/$(DESIGN).odb CHECK_SDC=$(FUNC_SDC) \
	  CHECK_SPEF=$$([ $$stage = final ] && ls $(FINAL_SPEF) 2>/dev/null) \
	  $(OPENROAD) scripts/check_clock_tree.tcl 2>&1 | grep -v '^\[INFO' | tee -a $(CHECKS)/clock-tree.txt || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo FAIL >> $(CHECKS)/clock-tree.txt; fi; exit $$status

check-clock-tree-fails:
	@mkdir -p $(CHECKS)
	DESIGN=clock_tree_bad CHECK_DESIGN=tests/cases/clock_tree_bad.v CHECK_SDC=tests/cases/clock_tree_bad.sdc \
	  $(OPENROAD) scripts/check_clock_tree.tcl > $(CHECKS)/clock-tree-fails.txt 2>&1; \
	  status=$$?; grep -v '^\[INFO' $(CHECKS)/clock-tree-fails.txt; [ $$status -eq 1 ]
	grep -q '^skew_clk_ps 218.1, limit 80' $(CHECKS)/clock-tree-fails.txt

check-utilization: $(BUILD)/floorplan/$(DESIGN).odb
	@mkdir -p $(CHECKS)
	$(OPENROAD_PYTHON) scripts/check_utilization.py $(BUILD)/floorplan/$(DESIGN).odb 2>&1 | tee $(CHECKS)/utilization.txt

check-utilization-fails:
	@mkdir -p $(CHECKS)
	$(OPENROAD_PYTHON) scripts/check_utilization.py tests/cases/utilization_bad.def > $(CHECKS)/utilization-fails.txt 2>&1; \
	  status=$$?; cat $(CHECKS)/utilization-fails.txt; [ $$status -eq 1 ]
	grep -q '^utilization_pct 5.00, target 54' $(CHECKS)/utilization-fails.txt

CHECK_NETLIST = $(CHECKS)/$(CHECK_STAGE)/$(DESIGN).v
$(CHECK_NETLIST): $(CHECK_DB) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	CHECK_DESIGN=$(CHECK_DB) CHECK_NETLIST=$@ $(OPENROAD) scripts/write_netlist.tcl > $(@D)/write_netlist.log

# On the RTL, the synthesized netlist and the stage's netlist
check-four-state: $(NETLIST) $(CHECK_NETLIST)
	@mkdir -p $(CHECKS)
	report=$(CHECKS)/four-state.txt; status=0; \
	$(PYTHON_EXE) scripts/check_four_state.py $(CHECKS)/four-state/rtl > $$report 2>&1 || status=1; \
	$(PYTHON_EXE) scripts/check_four_state.py $(CHECKS)/four-state/synth --netlist $(NETLIST) >> $$report 2>&1 || status=1; \
	$(PYTHON_EXE) scripts/check_four_state.py $(CHECKS)/four-state/$(CHECK_STAGE) --netlist $(CHECK_NETLIST) >> $$report 2>&1 || status=1; \
	if [ $$status -ne 0 ]; then echo FAIL >> $$report; fi; cat $$report; exit $$status

check-four-state-fails:
	@mkdir -p $(CHECKS)
	$(PYTHON_EXE) scripts/check_four_state.py $(CHECKS)/four-state/bad --sources tests/cases/four_state_bad.sv \
	  --top four_state_bad > $(CHECKS)/four-state-fails.txt 2>&1; \
	  status=$$?; cat $(CHECKS)/four-state-fails.txt; [ $$status -eq 1 ]
	grep -q '^  unknown pix_ready *[1-9][0-9]* samples' $(CHECKS)/four-state-fails.txt

# Chains are stitched after placement, so any stage from place on has them.
check-scan: $(CHECK_NETLIST)
	@mkdir -p $(CHECKS)
	$(PYTHON_EXE) scripts/check_scan.py $(CHECKS)/scan $(CHECK_NETLIST) 2>&1 | tee $(CHECKS)/scan.txt

check-scan-fails:
	@mkdir -p $(CHECKS)
	$(PYTHON_EXE) scripts/check_scan.py $(CHECKS)/scan-bad tests/cases/scan_bad.v --top scan_bad \
	  > $(CHECKS)/scan-fails.txt 2>&1; status=$$?; cat $(CHECKS)/scan-fails.txt; [ $$status -eq 1 ]
	grep -q '^  chain  3: .* 32 of 64 bits wrong' $(CHECKS)/scan-fails.txt
	grep -q '^chains_shifting 15 of 16' $(CHECKS)/scan-fails.txt

# Activity from the bench's workload, idle and two quarter-load runs on the
# stage's netlist (one beat in eight, and one input beat in four), power at TT
# with the routed design's parasitics.
check-power: $(CHECK_DB) $(CHECK_NETLIST)
	@mkdir -p $(CHECKS)
	$(PYTHON_EXE) scripts/check_power.py $(CHECKS)/power $(CHECK_DB) --netlist $(CHECK_NETLIST) \
	  $$([ $(CHECK_STAGE) = final ] && [ -f $(FINAL_SPEF) ] && echo --spef $(FINAL_SPEF)) 2>&1 | tee $(CHECKS)/power.txt

# An ungated design misses every limit. A gated one whose power follows the
# load meets idle and one beat in eight, and misses only at one input beat in four.
check-power-fails:
	@mkdir -p $(CHECKS)
	$(PYTHON_EXE) scripts/check_power.py $(CHECKS)/power-bad tests/cases/power_bad.v --sdc tests/cases/power_bad.sdc \
	  --saif $(foreach run,workload quarter quarter_input idle,tests/cases/power_bad.$(run).saif) \
	  --scope power_bad --top power_bad > $(CHECKS)/power-fails.txt 2>&1; \
	  status=$$?; cat $(CHECKS)/power-fails.txt; [ $$status -eq 1 ]
	grep -q '^idle_power_pct 43.1 of full load, limit 15, missed' $(CHECKS)/power-fails.txt
	grep -q '^quarter_power_pct 57.3 of full load, limit 40, missed' $(CHECKS)/power-fails.txt
	grep -q '^quarter_input_power_pct 71.6 of full load, limit 40, missed' $(CHECKS)/power-fails.txt
	$(PYTHON_EXE) scripts/check_power.py $(CHECKS)/power-load-bad tests/cases/power_load_bad.v --sdc tests/cases/power_bad.sdc \
	  --saif $(foreach run,workload quarter quarter_input idle,tests/cases/power_load_bad.$(run).saif) \
	  --scope power_load_bad --top power_load_bad > $(CHECKS)/power-load-fails.txt 2>&1; \
	  status=$$?; cat $(CHECKS)/power-load-fails.txt; [ $$status -eq 1 ]
	grep -q '^idle_power_pct 3.1 of full load, limit 15, met' $(CHECKS)/power-load-fails.txt
	grep -q '^quarter_power_pct 31.7 of full load, limit 40, met' $(CHECKS)/power-load-fails.txt
	grep -q '^quarter_input_power_pct 58.2 of full load, limit 40, missed' $(CHECKS)/power-load-fails.txt
	grep -q '^missed: quarter load, one input beat in four (specification)' $(CHECKS)/power-load-fails.txt

# Reports
# Setup at SS and hold at FF of the final database by class of endpoint, and
# the hold buffers of each class by the stage that made them. The timing
# sessions run one after another, each with one corner, as sign-off times.
# The final stage adds no cell, so a hold buffer that the global-route
# database lacks comes from the ECO.
MARGINS := $(CHECKS)/margins
MARGIN_SESSIONS := func:SS:setup func:FF:hold shift:FF:hold
MARGIN_INPUTS := $(BUILD)/final/$(DESIGN).odb $(FINAL_SPEF) $(BUILD)/cts/$(DESIGN).odb $(BUILD)/groute/$(DESIGN).odb \
  constraints/func.sdc constraints/shift.sdc flow/setup.tcl scripts/margins.tcl scripts/margins.py \
  scripts/hold_buffer_stages.py runs/signoff.csv

# Placed cells by kind on the final database: logic, clock tree, port
# buffers and hold buffers
.PHONY: report-cells
report-cells: $(BUILD)/final/$(DESIGN).odb scripts/cell_kinds.py
	@mkdir -p $(CHECKS)
	$(OPENROAD_PYTHON) scripts/cell_kinds.py $< 2>&1 | grep -v '^\[' | tee $(CHECKS)/cells.txt

.PHONY: report-margins
report-margins: $(CHECKS)/margins.txt

$(CHECKS)/margins.txt: $(MARGIN_INPUTS)
	@mkdir -p $(MARGINS)
	@rm -f $@
	for session in $(MARGIN_SESSIONS); do \
	  IFS=: read mode corner side <<< $$session; \
	  CHECK_DESIGN=$(BUILD)/final/$(DESIGN).odb CHECK_SPEF=$(FINAL_SPEF) CHECK_SDC=constraints/$$mode.sdc \
	  CHECK_CORNER=$$corner CHECK_SIDE=$$side CHECK_OUTPUT=$(MARGINS)/$${mode}_$${corner}_$$side \
	  $(OPENROAD) scripts/margins.tcl > $(MARGINS)/$${mode}_$${corner}_$$side.log 2>&1 || \
	  { tail -n 20 $(MARGINS)/$${mode}_$${corner}_$$side.log; exit 1; }; \
	done
	$(OPENROAD_PYTHON) scripts/hold_buffer_stages.py $(MARGINS)/hold_buffer_stages.tsv \
	  eco=$(BUILD)/final/$(DESIGN).odb cts=$(BUILD)/cts/$(DESIGN).odb groute=$(BUILD)/groute/$(DESIGN).odb \
	  > $(MARGINS)/hold_buffer_stages.log 2>&1 || { cat $(MARGINS)/hold_buffer_stages.log; exit 1; }
	$(PYTHON_EXE) scripts/margins.py $(MARGINS) --record runs/signoff.csv > $@.new
	mv $@.new $@
	cat $@


# Hand-off views
# The netlist's names, the abstract against the final DEF, and the timing
# models in a top of two instances against the flat block at SS and FF.
check-names: $(BUILD)/final/$(DESIGN).v
	@mkdir -p $(CHECKS)
	$(PYTHON_EXE) scripts/check_names.py $< 2>&1 | tee $(CHECKS)/names.txt

check-names-fails:
	@mkdir -p $(CHECKS)
	$(PYTHON_EXE) scripts/check_names.py tests/cases/names_bad.v > $(CHECKS)/names-fails.txt 2>&1; \
	  status=$$?; cat $(CHECKS)/names-fails.txt; [ $$status -eq 1 ]
	grep -q '^name_collisions 2' $(CHECKS)/names-fails.txt

check-abstract: $(VIEWS)/$(DESIGN).lef $(BUILD)/final/$(DESIGN).def
	@mkdir -p $(CHECKS)
	$(PYTHON_EXE) scripts/check_abstract.py $^ 2>&1 | tee $(CHECKS)/abstract.txt

# The committed abstract with one pin moved by 2.16 um
check-abstract-fails: $(BUILD)/final/$(DESIGN).def
	@mkdir -p $(CHECKS)/abstract-bad
	patch -s -o - views/$(DESIGN).lef tests/cases/abstract_bad.patch > $(CHECKS)/abstract-bad/$(DESIGN).lef
	$(PYTHON_EXE) scripts/check_abstract.py $(CHECKS)/abstract-bad/$(DESIGN).lef $< > $(CHECKS)/abstract-fails.txt 2>&1; \
	  status=$$?; cat $(CHECKS)/abstract-fails.txt; [ $$status -eq 1 ]
	grep -q '^  pix_valid: M6 (0.000 84.544 0.256 84.576) in the layout, M6 (0.000 86.704 0.256 86.736) in the abstract' \
	  $(CHECKS)/abstract-fails.txt
	grep -q '^port_mismatches 1$$' $(CHECKS)/abstract-fails.txt

# The flat block's port slacks and insertion delays at each corner, timed as
# sign-off times them, rerun when their inputs change
MODEL_CORNERS := SS FF
BLOCK_TIMING := $(CHECKS)/models/block
BLOCK_TIMING_INPUTS := $(BUILD)/final/$(DESIGN).odb $(BUILD)/final/$(DESIGN).spef $(FUNC_SDC) flow/setup.tcl \
  scripts/block_ports.tcl scripts/port_timing.tcl

$(BLOCK_TIMING)/inputs.sha256: $(BLOCK_TIMING_INPUTS) stage-inputs
	@mkdir -p $(@D)
	@sha256sum $(BLOCK_TIMING_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BLOCK_TIMING)/block_%.ports: $(BLOCK_TIMING)/inputs.sha256
	CHECK_CORNER=$* CHECK_OUTPUT=$(@D) CHECK_DESIGN=$(BUILD)/final/$(DESIGN).odb CHECK_SPEF=$(BUILD)/final/$(DESIGN).spef \
	  CHECK_SDC=$(FUNC_SDC) $(OPENROAD) scripts/block_ports.tcl > $(@D)/block_$*.log 2>&1 || { tail -n 20 $(@D)/block_$*.log; exit 1; }

BLOCK_TIMING_FILES := $(foreach corner,$(MODEL_CORNERS),$(BLOCK_TIMING)/block_$(corner).ports)
MODEL_CHECK = $(PYTHON_EXE) scripts/check_models.py $(1) --block $(BLOCK_TIMING) --netlist $(BUILD)/final/$(DESIGN).v \
  --lef $(VIEWS)/$(DESIGN).lef

check-models: $(BLOCK_TIMING_FILES) $(VIEW_FILES) $(BUILD)/final/$(DESIGN).v
	@mkdir -p $(CHECKS)
	$(call MODEL_CHECK,$(CHECKS)/models) $(foreach corner,$(MODEL_CORNERS),--model $(corner) \
	  $(VIEWS)/$(DESIGN)_$(corner).lib $(VIEWS)/$(DESIGN)_$(corner)_early.lib) 2>&1 | tee $(CHECKS)/models.txt

# The committed late model at SS with the setup arc of pix_valid dropped
check-models-fails: $(BLOCK_TIMING)/block_SS.ports $(VIEW_FILES) $(BUILD)/final/$(DESIGN).v
	@mkdir -p $(CHECKS)/models-bad
	patch -s -o - views/$(DESIGN)_SS.lib tests/cases/models_bad.patch > $(CHECKS)/models-bad/$(DESIGN)_SS.lib
	$(call MODEL_CHECK,$(CHECKS)/models-bad) --model SS $(CHECKS)/models-bad/$(DESIGN)_SS.lib \
	  views/$(DESIGN)_SS_early.lib > $(CHECKS)/models-fails.txt 2>&1; status=$$?; cat $(CHECKS)/models-fails.txt; [ $$status -eq 1 ]
	grep -q '^    pipe0/pix_valid: setup slack [0-9.]* in the block, none through the model' $(CHECKS)/models-fails.txt
