# Synthesis stage, included by the top Makefile
SYNTH_DIR ?= build/fbc/synth
SYNTH_RTL := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
SYNTH_INPUTS := design.json flow/synth.tcl $(SYNTH_RTL)

# The stamp is rewritten only when an input's content changes, so a file that
# is merely touched, or checked out again, does not rerun synthesis.
$(SYNTH_DIR)/inputs.sha256: synth-check-inputs
	@mkdir -p $(@D)
	@sha256sum $(SYNTH_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_DIR)/fbc.v: $(SYNTH_DIR)/inputs.sha256
	TMPDIR=/tmp SYNTH_OUT=$(SYNTH_DIR) $(call timed,synthesis) yosys -q -l $(SYNTH_DIR)/synth.log -c flow/synth.tcl

.PHONY: synth synth-check-inputs
synth: $(SYNTH_DIR)/fbc.v
synth-check-inputs:
