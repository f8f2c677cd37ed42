# ============================================================================
# Makefile : build, flow and sign-off targets of wrasse-wcb
# ============================================================================

SHELL   := /bin/bash
BUILD   := build
THREADS ?= 4
# The sign-off command may run wider than the flow, whose results repeat
# exactly only at a fixed thread count.
SIGNOFF_THREADS ?= $(THREADS)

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
include flow/views.mk
include tools/equiv.mk
include checks/checks.mk
include checks/signoff_extra.mk

# ----------------------------------------------------------------------------
# Protocol models (outside CI)
# ----------------------------------------------------------------------------
include protocol/model.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
CI := $(BUILD)/ci

.PHONY: ci-cases ci-function ci-function-part ci-function-top ci-flow ci-early ci-equiv ci-own
ci: ci-cases ci-function ci-flow ci-early ci-equiv ci-own

# Own checks on inputs that must fail
ci-cases: ir-maps-case ir-basis-case drc-pads-case
	! python3 checks/slack_gate.py wcb_part place tests/cases/slack_gate_negative.rpt /dev/null
	! python3 checks/slack_gate.py wcb_part place tests/cases/slack_gate_unparsed.rpt /dev/null
	python3 checks/slack_gate.py wcb_part place tests/cases/slack_gate_negative.rpt tests/cases/slack_gate_listed.txt
	! python3 checks/slack_gate.py wcb_part place tests/cases/slack_gate_worse.rpt tests/cases/slack_gate_listed.txt
	! python3 checks/slack_gate.py wcb_part place tests/cases/slack_gate_met.rpt tests/cases/slack_gate_listed.txt
	! python3 checks/slack_gate.py wcb_part place tests/cases/slack_gate_negative.rpt tests/cases/slack_gate_no_figure.txt
	! python3 checks/drc_gate.py wcb_part final tests/cases/drc_gate_markers.rpt /dev/null
	! python3 checks/drc_gate.py wcb_part final tests/cases/drc_gate_markers.rpt tests/cases/drc_gate_listed.txt
	! python3 checks/drc_gate.py wcb_part final tests/cases/drc_gate_unparsed.rpt /dev/null
	! python3 checks/drc_gate.py wcb_part final tests/cases/drc_gate_missing.rpt /dev/null

# Lock, design, testbench, coverage and mutants at both levels
ci-function: ci-function-part ci-function-top
ci-function-part:
	signoff run signoff/wcb_part.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI)/wcb_part.function
ci-function-top:
	signoff run signoff/wcb_top.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI)/wcb_top.function

# Full-size flow of both levels through detailed routing and the repair
# round. Each stage is held to the floorplan targets and to the slack that
# signoff/pending lists, and both detailed routes of each level to the
# router's markers and the unrouted and open nets that it lists.
PART_STAGES  := place cts route final eco
TOP_STAGES   := place cts route final eco
ROUTE_STAGES := final eco

ci-flow: $(PART)/eco.odb $(TOP)/eco.odb floorplan-check floorplan-check-case route-check route-check-case
	status=0; \
	for stage in $(PART_STAGES); do python3 checks/slack_gate.py wcb_part $$stage $(PART)/$$stage.rpt signoff/pending || status=1; done; \
	for stage in $(TOP_STAGES); do python3 checks/slack_gate.py wcb_top $$stage $(TOP)/$$stage.rpt signoff/pending || status=1; done; \
	for level in wcb_part wcb_top; do \
	  for stage in $(ROUTE_STAGES); do \
	    python3 checks/drc_gate.py $$level $$stage $(BUILD)/$$level/$${stage}_drc.rpt signoff/pending || status=1; \
	  done; \
	done; \
	exit $$status

# Constraints and taps of each placed level
ci-early: place
	signoff run signoff/wcb_part.toml --early $(PART)/place.def -j $(THREADS) --out $(CI)/wcb_part.early
	signoff run signoff/wcb_top.toml --early $(TOP)/place.def -j $(THREADS) --out $(CI)/wcb_top.early

# Last netlist of the flow against the RTL, and the cells on the top's clock
# networks, which the top's proof does not judge for pulses
ci-equiv: equiv equiv-case clock-cells clock-cells-case

# Scan shift, four-state reset, off state and UPF, the hand-off views and the
# clock report, each with its failing case
ci-own: own-checks own-check-cases views views-check-case clock-report-case

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Both levels from their last layouts through the sign-off command, then the
# own scripts. Every step runs, and the target fails if any of them fails.
SIGNOFF_OUT := $(BUILD)/signoff

signoff: $(PART)/eco.gds abstract $(TOP)/eco.gds
	status=0; \
	signoff run signoff/wcb_part.toml -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/wcb_part || status=1; \
	signoff run signoff/wcb_top.toml -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/wcb_top || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) flat-timing FLAT_PART_OUT=$(SIGNOFF_OUT)/wcb_part FLAT_TOP_OUT=$(SIGNOFF_OUT)/wcb_top || status=1; \
	$(MAKE) ir-maps IR_PART_OUT=$(SIGNOFF_OUT)/wcb_part IR_TOP_OUT=$(SIGNOFF_OUT)/wcb_top || status=1; \
	$(MAKE) ir-basis IR_PART_OUT=$(SIGNOFF_OUT)/wcb_part IR_TOP_OUT=$(SIGNOFF_OUT)/wcb_top || status=1; \
	$(MAKE) drc-pads DRC_PART_OUT=$(SIGNOFF_OUT)/wcb_part DRC_TOP_OUT=$(SIGNOFF_OUT)/wcb_top || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/*
