# ============================================================================
# flow.mk : synthesis and layout stages of both levels
# ============================================================================

PART           := $(BUILD)/wcb_part
TOP            := $(BUILD)/wcb_top
PICTURE         = LEVEL=$(1) STAGE=$(2) QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/image.tcl

# Every stage reads the shared settings and those of its own level, and each
# stage its own scripts besides. A level's own scripts carry its name, so a
# change at one level leaves the other's stages standing.
LAYOUT_SETTINGS    = flow/load.tcl flow/slice.tcl flow/$(1).tcl tools/layout_hook.tcl
FLOORPLAN_SCRIPTS  = flow/floorplan.tcl flow/bands.tcl flow/scan_swap.tcl \
                     $(wildcard flow/macros_$(1).tcl flow/grid_$(1).tcl flow/pins_$(1).tcl)
REPORT_SCRIPTS    := flow/report.tcl flow/slvt_limit.tcl flow/output_aim.tcl

# The stage rules name their level's scripts through the stem.
.SECONDEXPANSION:

# The partition's timing views are written from this stage. The clock tree
# stage lets the top start early, but its insertion delay differs from the
# routed partition's.
ABSTRACT_STAGE ?= eco

# Stage databases are kept although make reaches most of them only through
# pattern rules, which would otherwise delete them as intermediate files.
.PRECIOUS: $(foreach stage,floorplan place cts route final eco,$(BUILD)/%/$(stage).odb) \
           $(PART)/wcb_part_%.lib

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
# Each stage writes LEVEL/STAGE.odb with a DEF, a netlist and a report of
# the same name.
$(BUILD)/%/floorplan.odb: $(BUILD)/%/synth.v $$(call stamps,$$(call LAYOUT_SETTINGS,$$*) $$(call FLOORPLAN_SCRIPTS,$$*))
	LEVEL=$* $(PNR) flow/floorplan.tcl

$(BUILD)/%/place.odb: $(BUILD)/%/floorplan.odb \
                      $$(call stamps,$$(call LAYOUT_SETTINGS,$$*) $(REPORT_SCRIPTS) flow/place.tcl flow/scan_stitch.tcl \
                        $$(wildcard flow/clocks_$$*.tcl))
	LEVEL=$* $(PNR) flow/place.tcl

$(BUILD)/%/cts.odb: $(BUILD)/%/place.odb \
                    $$(call stamps,$$(call LAYOUT_SETTINGS,$$*) $(REPORT_SCRIPTS) flow/cts.tcl \
                      $$(wildcard flow/tree_$$*.tcl flow/balance_$$*.tcl))
	LEVEL=$* $(PNR) flow/cts.tcl

$(BUILD)/%/route.odb: $(BUILD)/%/cts.odb \
                      $$(call stamps,$$(call LAYOUT_SETTINGS,$$*) $(REPORT_SCRIPTS) flow/route.tcl $$(wildcard flow/balance_$$*.tcl))
	LEVEL=$* $(PNR) flow/route.tcl

$(BUILD)/%/final.odb: $(BUILD)/%/route.odb \
                      $$(call stamps,$$(call LAYOUT_SETTINGS,$$*) $(REPORT_SCRIPTS) flow/final.tcl)
	LEVEL=$* $(PNR) flow/final.tcl

$(BUILD)/%/place.png: $(BUILD)/%/place.odb $(call stamps,flow/image.tcl)
	$(call PICTURE,$*,place)

$(BUILD)/%/cts.png: $(BUILD)/%/cts.odb $(call stamps,flow/image.tcl)
	$(call PICTURE,$*,cts)

$(BUILD)/%/route.png: $(BUILD)/%/route.odb $(call stamps,flow/image.tcl)
	$(call PICTURE,$*,route)

$(BUILD)/%/final.png: $(BUILD)/%/final.odb $(call stamps,flow/image.tcl)
	$(call PICTURE,$*,final)

# The top is floorplanned around the partition's abstract.
$(TOP)/floorplan.odb: $(PART)/wcb_part.lef $(PART)/wcb_part_slow.insertion $(PART)/wcb_part_slow.lib $(PART)/wcb_part_typ.lib \
                      $(PART)/wcb_part_fast.lib

# ----------------------------------------------------------------------------
# Partition abstract
# ----------------------------------------------------------------------------
# One session a corner; the slow session also writes the LEF.
$(PART)/wcb_part_%.lib: $(PART)/$(ABSTRACT_STAGE).odb $(call stamps,flow/abstract.tcl)
	LEVEL=wcb_part CORNER=$* ABSTRACT_STAGE=$(ABSTRACT_STAGE) $(PNR) flow/abstract.tcl

$(PART)/wcb_part.lef $(PART)/wcb_part_slow.insertion: $(PART)/wcb_part_slow.lib

abstract: $(PART)/wcb_part.lef $(PART)/wcb_part_slow.lib $(PART)/wcb_part_typ.lib $(PART)/wcb_part_fast.lib

synth: $(PART)/synth.v $(TOP)/synth.v

place: $(PART)/place.png $(TOP)/place.png

cts: $(PART)/cts.png $(TOP)/cts.png

route: $(PART)/route.png $(TOP)/route.png

final: $(PART)/final.png $(TOP)/final.png

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------
# The flipped-macro and SLVT cases must fail, so the check is seen to catch
# them.
floorplan-check: $(PART)/place.odb $(TOP)/place.odb
	LEVEL=wcb_part LAYOUT=$(PART)/place.odb $(PNR) checks/floorplan_check.tcl
	LEVEL=wcb_top LAYOUT=$(TOP)/place.odb $(PNR) checks/floorplan_check.tcl

floorplan-check-case: $(PART)/place.odb
	! LEVEL=wcb_part LAYOUT=$(PART)/place.odb EDIT=tests/cases/floorplan_flipped_macro.tcl \
	  $(PNR) checks/floorplan_check.tcl
	! LEVEL=wcb_part LAYOUT=$(PART)/place.odb EDIT=tests/cases/floorplan_slvt_excess.tcl \
	  $(PNR) checks/floorplan_check.tcl

# ----------------------------------------------------------------------------
# Route check
# ----------------------------------------------------------------------------
# Unrouted and open signal nets after both detailed routes of each level. The
# cases take one net's wire away and move one cell off its wires, and each
# must fail.
route-check: $(PART)/eco.odb $(TOP)/eco.odb
	status=0; \
	for level in wcb_part wcb_top; do \
	  for stage in $(ROUTE_STAGES); do \
	    LEVEL=$$level STAGE=$$stage LAYOUT=$(BUILD)/$$level/$$stage.odb PENDING=signoff/pending \
	      $(PNR) checks/route_check.tcl || status=1; \
	  done; \
	done; \
	exit $$status

route-check-case: $(PART)/eco.odb
	! LEVEL=wcb_part STAGE=eco LAYOUT=$(PART)/eco.odb PENDING=signoff/pending \
	  EDIT=tests/cases/route_check_unrouted.tcl $(PNR) checks/route_check.tcl
	! LEVEL=wcb_part STAGE=eco LAYOUT=$(PART)/eco.odb PENDING=signoff/pending \
	  EDIT=tests/cases/route_check_moved_cell.tcl $(PNR) checks/route_check.tcl

.PHONY: abstract cts route final floorplan-check floorplan-check-case route-check route-check-case

# ----------------------------------------------------------------------------
# Timing repair and GDS
# ----------------------------------------------------------------------------
# The repair round on the routed partition writes eco.odb with its DEF,
# netlist, SPEF and report. Sign-off reads its DEF and GDS.
PYTHON_EXE ?= python3

$(BUILD)/%/eco.odb: $(BUILD)/%/final.odb \
                    $$(call stamps,$$(call LAYOUT_SETTINGS,$$*) $(REPORT_SCRIPTS) flow/eco.tcl \
                      $$(wildcard flow/balance_$$*.tcl flow/grid_band_$$*.tcl))
	LEVEL=$* $(PNR) flow/eco.tcl

$(BUILD)/%/eco.gds: $(BUILD)/%/eco.odb $(call stamps,flow/gds.py)
	LEVEL=$* STAGE=eco $(PYTHON_EXE) flow/gds.py

# The top's GDS holds the partition's.
$(TOP)/eco.gds: $(PART)/eco.gds

$(BUILD)/%/eco.png: $(BUILD)/%/eco.odb $(call stamps,flow/image.tcl)
	$(call PICTURE,$*,eco)

# Pictures of the merged GDS, the top's with its partitions
$(BUILD)/%/eco_gds.png: $(BUILD)/%/eco.gds $(call stamps,flow/picture.py)
	LEVEL=$* STAGE=eco $(PYTHON_EXE) flow/picture.py

eco: $(PART)/eco.png $(TOP)/eco.png $(PART)/eco_gds.png $(TOP)/eco_gds.png

gds: $(PART)/eco.gds $(TOP)/eco.gds

.PHONY: eco gds
