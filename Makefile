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

include flow/synth.mk
include flow/ci.mk

NETLIST ?= $(SYNTH_DIR)/$(DESIGN).v
export DESIGN BUILD NETLIST FUNC_SDC

.PHONY: all floorplan place picture ci-flow check-floorplan check-floorplan-fails stage-inputs
all: place
floorplan: $(BUILD)/floorplan/$(DESIGN).odb
place: $(BUILD)/place/$(DESIGN).odb

# Stages
# Each stage's stamp holds the sha256 of its inputs and is rewritten only
# when one of them changes in content, so a stage reruns on a real change
# and not on a file's date.
FLOORPLAN_INPUTS := $(NETLIST) flow/setup.tcl flow/scan.tcl flow/floorplan.tcl flow/power_grid.tcl
PLACE_INPUTS := $(BUILD)/floorplan/$(DESIGN).odb $(FUNC_SDC) flow/setup.tcl flow/scan.tcl flow/place.tcl

$(BUILD)/floorplan/inputs.sha256: $(FLOORPLAN_INPUTS) stage-inputs
	@mkdir -p $(@D)
	@sha256sum $(FLOORPLAN_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/floorplan/inputs.sha256
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(@D)/floorplan.log

$(BUILD)/place/inputs.sha256: $(PLACE_INPUTS) stage-inputs
	@mkdir -p $(@D)
	@sha256sum $(PLACE_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/place/$(DESIGN).odb: $(BUILD)/place/inputs.sha256
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(@D)/place.log

stage-inputs:

# Layout picture of the placed block
picture: $(BUILD)/place/$(DESIGN).png
$(BUILD)/place/$(DESIGN).png: $(BUILD)/place/$(DESIGN).odb flow/layout_picture.py
	$(PYTHON_EXE) flow/layout_picture.py $(BUILD)/place/$(DESIGN).def $@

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
