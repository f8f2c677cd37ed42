# ============================================================================
# flow.mk : synthesis and layout stages of both levels
# ============================================================================

LAYOUT_SCRIPTS := $(sort $(wildcard flow/*.tcl))
PART           := $(BUILD)/wcb_part
TOP            := $(BUILD)/wcb_top
PICTURE         = LEVEL=$(1) STAGE=$(2) QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/image.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The top reads the partition's slow timing view once the layout has one.
$(PART)/synth.v: $(call stamps,$(RTL_FILES) tools/synth.tcl $(wildcard constraints/wcb_part_*.sdc))
	$(SYNTH) wcb_part $(PART)

$(TOP)/synth.v: $(call stamps,$(RTL_FILES) tools/synth.tcl $(wildcard constraints/wcb_top_*.sdc)) \
                $(PART)/wcb_part_slow.lib
	$(SYNTH) wcb_top $(TOP)

# ----------------------------------------------------------------------------
# Floorplan and placement
# ----------------------------------------------------------------------------
# Each stage writes LEVEL/STAGE.odb and a DEF of the same name.
$(BUILD)/%/floorplan.odb: $(BUILD)/%/synth.v $(call stamps,$(LAYOUT_SCRIPTS))
	LEVEL=$* $(PNR) flow/floorplan.tcl

$(BUILD)/%/place.odb: $(BUILD)/%/floorplan.odb
	LEVEL=$* $(PNR) flow/place.tcl

$(BUILD)/%/place.png: $(BUILD)/%/place.odb
	$(call PICTURE,$*,place)

# The top is floorplanned around the partition's abstract.
$(TOP)/floorplan.odb: $(PART)/wcb_part.lef $(PART)/wcb_part_slow.lib $(PART)/wcb_part_typ.lib \
                      $(PART)/wcb_part_fast.lib

# ----------------------------------------------------------------------------
# Partition abstract
# ----------------------------------------------------------------------------
# One session a corner; the slow session also writes the LEF.
$(PART)/wcb_part_%.lib: $(PART)/place.odb
	LEVEL=wcb_part CORNER=$* $(PNR) flow/abstract.tcl

$(PART)/wcb_part.lef: $(PART)/wcb_part_slow.lib

abstract: $(PART)/wcb_part.lef $(PART)/wcb_part_slow.lib $(PART)/wcb_part_typ.lib $(PART)/wcb_part_fast.lib

synth: $(PART)/synth.v $(TOP)/synth.v

place: $(PART)/place.png $(TOP)/place.png

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------
# The flipped-macro case must fail, so the check is seen to catch it.
floorplan-check: $(PART)/place.odb $(TOP)/place.odb
	LEVEL=wcb_part LAYOUT=$(PART)/place.odb $(PNR) checks/floorplan_check.tcl
	LEVEL=wcb_top LAYOUT=$(TOP)/place.odb $(PNR) checks/floorplan_check.tcl

floorplan-check-case: $(PART)/place.odb
	! LEVEL=wcb_part LAYOUT=$(PART)/place.odb EDIT=tests/cases/floorplan_flipped_macro.tcl \
	  $(PNR) checks/floorplan_check.tcl

.PHONY: abstract floorplan-check floorplan-check-case
