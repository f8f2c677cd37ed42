# ============================================================================
# Makefile : build, flow and sign-off targets of wrasse-wcb
# ============================================================================

SHELL   := /bin/bash
BUILD   := build
THREADS ?= 4

# ----------------------------------------------------------------------------
# Tool invocations
# ----------------------------------------------------------------------------
include tools/tools.mk

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stamp is rewritten only when the checksum of its file changes, so a stage
# that depends on stamps reruns on content and not on file dates.
$(BUILD)/stamp/%.md5: % FORCE
	@mkdir -p $(dir $@)
	@md5sum $< > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

stamps = $(addprefix $(BUILD)/stamp/,$(addsuffix .md5,$(1)))

FORCE:

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
RTL_FILES   := rtl/wcb_pkg.sv $(filter-out rtl/wcb_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MACRO_MODELS := $(sort $(wildcard macros/*.sv))
TB_FILES    := tb/wcb_tb_mem_pkg.sv tb/wcb_ref_model.sv tb/wcb_tb.sv

.DEFAULT_GOAL := all
.PHONY: all rtl synth place signoff ci model clean
all: place

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------
include flow/flow.mk

# ----------------------------------------------------------------------------
# Protocol models (outside CI)
# ----------------------------------------------------------------------------
include protocol/model.mk

clean:
	rm -rf $(BUILD)/*
