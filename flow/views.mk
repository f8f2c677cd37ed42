# ============================================================================
# views.mk : hand-off views of both levels
# ============================================================================

VIEWS        := $(BUILD)/views
VIEW_CHECKS  := $(BUILD)/checks/views
VIEW_LEVELS  := wcb_part wcb_top
VIEW_CORNERS := slow typ fast
VIEW_MODES   := func shift capture
VIEW_ENV      = VIEWS=$(VIEWS) VIEW_CHECKS=$(VIEW_CHECKS) VIEW_MODES="$(VIEW_MODES)"

# Hardened blocks that a level places, and the abstract that a level writes
VIEW_BLOCKS_wcb_part   :=
VIEW_BLOCKS_wcb_top    := wcb_part
VIEW_ABSTRACT_wcb_part :=
VIEW_ABSTRACT_wcb_top  := $(VIEWS)/wcb_top/wcb_top.lef

# $(call level_views,LEVEL) lists the views of one level.
level_views = $(addprefix $(VIEWS)/$(1)/$(1),.odb .def .gds .lef .upf .v _physical.v \
                $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) \
                $(foreach mode,$(VIEW_MODES),_$(mode).sdc))

.PHONY: views views-check-case $(addprefix views-check-,$(VIEW_LEVELS))

views: $(addprefix views-check-,$(VIEW_LEVELS))

# ----------------------------------------------------------------------------
# Views of every level
# ----------------------------------------------------------------------------
# The database, DEF and GDS are those of the repair round. The netlists,
# the constraints of each mode and the extraction of each corner are written
# from its database, one session each.
define view_rules
$(VIEWS)/$(1)/$(1).odb: $(BUILD)/$(1)/eco.odb
	@mkdir -p $$(dir $$@)
	cp $$< $$@

$(VIEWS)/$(1)/$(1).def: $(BUILD)/$(1)/eco.odb
	@mkdir -p $$(dir $$@)
	cp $(BUILD)/$(1)/eco.def $$@

$(VIEWS)/$(1)/$(1).gds: $(BUILD)/$(1)/eco.gds
	@mkdir -p $$(dir $$@)
	cp $$< $$@

$(VIEWS)/$(1)/$(1).upf: upf/$(1).upf
	@mkdir -p $$(dir $$@)
	cp $$< $$@

$(VIEWS)/$(1)/$(1).v $(VIEWS)/$(1)/$(1)_physical.v $(VIEW_ABSTRACT_$(1)) &: $(BUILD)/$(1)/eco.odb \
    $(call stamps,flow/views_netlist.tcl)
	LEVEL=$(1) $(VIEW_ENV) $(PNR) flow/views_netlist.tcl

$(VIEWS)/$(1)/$(1)_%.sdc: $(BUILD)/$(1)/eco.odb $(call stamps,flow/views_sdc.tcl $(wildcard constraints/$(1)_*.sdc))
	LEVEL=$(1) MODE=$$* $(VIEW_ENV) $(PNR) flow/views_sdc.tcl
endef

$(foreach level,$(VIEW_LEVELS),$(eval $(call view_rules,$(level))))

# ----------------------------------------------------------------------------
# Partition abstract and extraction
# ----------------------------------------------------------------------------
# The partition hands over the abstract and timing views that the top was
# built with, which are those of the repair round only at the default
# ABSTRACT_STAGE.
$(VIEWS)/wcb_part/wcb_part.lef: $(PART)/wcb_part.lef
	@test "$(ABSTRACT_STAGE)" = eco || { echo "views: the partition's abstract is from $(ABSTRACT_STAGE), not eco"; exit 1; }
	@mkdir -p $(dir $@)
	cp $< $@

$(VIEWS)/wcb_part/wcb_part_%.lib: $(PART)/wcb_part_%.lib
	@test "$(ABSTRACT_STAGE)" = eco || { echo "views: the partition's timing views are from $(ABSTRACT_STAGE), not eco"; exit 1; }
	@mkdir -p $(dir $@)
	cp $< $@

$(VIEWS)/wcb_part/wcb_part_%.spef: $(PART)/eco.odb $(call stamps,flow/views_corner.tcl)
	LEVEL=wcb_part CORNER=$* $(VIEW_ENV) $(PNR) flow/views_corner.tcl

# ----------------------------------------------------------------------------
# Top extraction and timing views
# ----------------------------------------------------------------------------
$(VIEWS)/wcb_top/wcb_top_%.spef $(VIEWS)/wcb_top/wcb_top_%.lib: $(TOP)/eco.odb $(PART)/wcb_part.lef $(PART)/wcb_part_%.lib \
    $(call stamps,flow/views_corner.tcl $(wildcard constraints/wcb_top_*.sdc))
	LEVEL=wcb_top CORNER=$* $(VIEW_ENV) $(PNR) flow/views_corner.tcl

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------
# Every view is read once in a fresh session. The layout check writes the
# census of the DEF that the database, netlists and GDS are held to, so it
# runs first. The top reads the partition's views, so it is checked after.
define view_check
views-check-$(1): $(call level_views,$(1)) $(foreach block,$(VIEW_BLOCKS_$(1)),views-check-$(block))
	@mkdir -p $(VIEW_CHECKS)
	rm -f $(VIEW_CHECKS)/$(1).census
	LEVEL=$(1) CHECK=layout $(VIEW_ENV) $(PNR) flow/views_check.tcl
	LEVEL=$(1) CHECK=database $(VIEW_ENV) $(PNR) flow/views_check.tcl
	LAYOUT=$(VIEWS)/$(1)/$(1).odb UPF=$(VIEWS)/$(1)/$(1).upf $(PNR) checks/upf_check.tcl
	LEVEL=$(1) CHECK=netlist $(VIEW_ENV) $(PNR) flow/views_check.tcl
	for corner in $(VIEW_CORNERS); do \
	  LEVEL=$(1) CHECK=timing CORNER=$$$$corner $(VIEW_ENV) $(PNR) flow/views_check.tcl || exit 1; \
	done
	LEVEL=$(1) BLOCKS="$(VIEW_BLOCKS_$(1))" $(VIEW_ENV) $(PYTHON_EXE) flow/views_gds.py
endef

$(foreach level,$(VIEW_LEVELS),$(eval $(call view_check,$(level))))

# One net of the partition's slow extraction is renamed. The read-back must
# fail on it, both for the unknown name and for the net left without
# parasitics, after it passed on the views as written.
views-check-case: views-check-wcb_part
	@mkdir -p $(VIEW_CHECKS)/cases
	sed -f tests/cases/views_renamed_net.sed $(VIEWS)/wcb_part/wcb_part_slow.spef > $(VIEW_CHECKS)/cases/wcb_part_slow.spef
	! cmp -s $(VIEWS)/wcb_part/wcb_part_slow.spef $(VIEW_CHECKS)/cases/wcb_part_slow.spef
	! LEVEL=wcb_part CHECK=timing CORNER=slow SPEF=$(VIEW_CHECKS)/cases/wcb_part_slow.spef $(VIEW_ENV) \
	  $(PNR) flow/views_check.tcl > $(VIEW_CHECKS)/cases/spef.log 2>&1
	grep '^FAIL spef_' $(VIEW_CHECKS)/cases/spef.log
	grep -q '^FAIL spef_unknown' $(VIEW_CHECKS)/cases/spef.log
	grep -q '^FAIL spef_unannotated' $(VIEW_CHECKS)/cases/spef.log
