# ============================================================================
# signoff_extra.mk : flat timing, IR maps and memory pin pads of both levels
# ============================================================================

FLAT          := $(BUILD)/flat
FLAT_PART_OUT ?= $(BUILD)/signoff/wcb_part
FLAT_TOP_OUT  ?= $(BUILD)/signoff/wcb_top
FLAT_MODES    := func shift capture
FLAT_CORNERS  := slow fast
FLAT_LIBRARY  := $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLAT_SEQUENTIAL := $(foreach vt,RVT LVT SLVT,$(foreach pvt,SS FF, \
                   $(FLAT)/liberty/asap7sc7p5t_SEQ_$(vt)_$(pvt)_nldm_220123.lib))
FLAT_MEMORIES := $(foreach memory,fakeram7_64x256 fakeram7_64x21 fakeregfile_64x64, \
                   $(FLAT)/liberty/$(memory).lib)
FLAT_LIBERTY  := $(FLAT_SEQUENTIAL) $(FLAT_MEMORIES)

IR           := $(BUILD)/ir
IR_PART_OUT  ?= $(BUILD)/signoff/wcb_part
IR_TOP_OUT   ?= $(BUILD)/signoff/wcb_top
IR_PART_NETS := VDD_WCB VSS
IR_TOP_NETS  := VDD VDD_WCB VSS

.PHONY: flat-timing flat-timing-case ir-maps ir-maps-case ir-basis ir-basis-case drc-pads drc-pads-case

DRC_PART_OUT ?= $(BUILD)/signoff/wcb_part
DRC_TOP_OUT  ?= $(BUILD)/signoff/wcb_top
MEMORY_LEFS  := $(FLOW_HOME)/platforms/asap7/lef

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# The clock arc of the kit's clock gate is conditioned on its enables, and the
# timer passes no edge through a gate whose enable or test enable is held at
# 1. That would leave the partitions untimed in test mode, so the flat run
# reads copies of the sequential files without that condition.
$(FLAT_SEQUENTIAL): $(FLAT)/liberty/%.lib: $(FLAT_LIBRARY)/%.lib
	@mkdir -p $(dir $@)
	sed '/timing_type : combinational_/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $< > $@
	! cmp -s $< $@

# The layout tool takes a cell for a macro only by its Liberty attribute,
# which the memory files lack. Without it, the SDC's mean clock arrival counts
# the memories' clock pins and may pick one as the reference of the port
# delays.
$(FLAT_MEMORIES): $(FLAT)/liberty/%.lib: $(FLAT_LIBRARY)/%.lib
	@mkdir -p $(dir $@)
	sed 's/^cell(.*) {$$/&\n    is_macro_cell : true;/' $< > $@
	! cmp -s $< $@

# $(call flat_session,MODE,CORNER,SDC,REPORT,PENDING,PARTITION OUT) times
# the top with the four partitions in one mode and corner.
define flat_session
FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(3) FLAT_REPORT=$(4) FLAT_PENDING=$(5) \
FLAT_PART_OUT=$(6) FLAT_TOP_OUT=$(FLAT_TOP_OUT) FLAT_LIBERTY=$(FLAT)/liberty \
$(PNR) checks/flat_timing.tcl
endef

# Every session runs, and the target fails if any of them failed.
flat-timing: $(FLAT_LIBERTY)
	@mkdir -p $(FLAT)
	rm -f $(FLAT)/flat.rpt $(FLAT)/*.log
	status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    session=$(FLAT)/$${mode}_$${corner}; \
	    rm -f $$session.rpt; \
	    $(call flat_session,$$mode,$$corner,constraints/wcb_top_$$mode.sdc,$$session.rpt,signoff/pending,$(FLAT_PART_OUT)) \
	      > $$session.log 2>&1 || status=1; \
	    grep -E '^(pass|open|FAIL) ' $$session.log || echo "FAIL flat-$$mode-$$corner: no verdict, see $$session.log"; \
	    cat $$session.rpt >> $(FLAT)/flat.rpt 2>/dev/null || status=1; \
	  done; \
	done; \
	test $$status -eq 0

# The clock period is cut to 300 ps, which must fail setup even where
# signoff/pending lists the real misses. A partition folder without outputs
# must fail as well.
flat-timing-case: $(FLAT_LIBERTY)
	@mkdir -p $(FLAT)/cases/empty
	cp constraints/wcb_top_common.sdc $(FLAT)/cases/
	sed -f tests/cases/flat_timing_short_period.sed constraints/wcb_top_func.sdc > $(FLAT)/cases/wcb_top_func.sdc
	! cmp -s constraints/wcb_top_func.sdc $(FLAT)/cases/wcb_top_func.sdc
	! $(call flat_session,func,slow,$(FLAT)/cases/wcb_top_func.sdc,$(FLAT)/cases/short_period.rpt,/dev/null,$(FLAT_PART_OUT)) \
	  > $(FLAT)/cases/short_period.log 2>&1
	grep '^FAIL flat-func-slow-setup' $(FLAT)/cases/short_period.log
	! $(call flat_session,func,slow,constraints/wcb_top_func.sdc,$(FLAT)/cases/empty.rpt,signoff/pending,$(FLAT)/cases/empty) \
	  > $(FLAT)/cases/empty.log 2>&1

# ----------------------------------------------------------------------------
# IR maps
# ----------------------------------------------------------------------------
# Each supply net of the sign-off IR check gives one picture over the level's
# die. The drop counts from 0.7 V on a supply and from 0 V on the ground.
# $(call ir_map,OUT,LEVEL,NET) draws one net of one level.
IR_DEF_wcb_part := $(PART)/eco.def
IR_DEF_wcb_top  := $(TOP)/eco.def

define ir_map
python3 checks/ir_map.py $(1)/ir/$(3).voltage.csv $(IR)/$(2)_$(3).png $(if $(filter VSS,$(3)),0,0.7) $(IR_DEF_$(2))
endef

ir-maps:
	status=0; \
	$(foreach net,$(IR_PART_NETS),$(call ir_map,$(IR_PART_OUT),wcb_part,$(net)) || status=1; ) \
	$(foreach net,$(IR_TOP_NETS),$(call ir_map,$(IR_TOP_OUT),wcb_top,$(net)) || status=1; ) \
	test $$status -eq 0

# A file without rows, a row short of a field, a missing file, a DEF
# without a die and pins outside the die must each fail and leave no
# picture.
ir-maps-case:
	@mkdir -p $(IR)/cases
	rm -f $(IR)/cases/*.png $(IR)/cases/absent.voltage.csv
	! python3 checks/ir_map.py tests/cases/ir_map_no_rows.csv $(IR)/cases/no_rows.png 0.7
	! python3 checks/ir_map.py tests/cases/ir_map_unparsed.csv $(IR)/cases/unparsed.png 0.7
	! python3 checks/ir_map.py $(IR)/cases/absent.voltage.csv $(IR)/cases/absent.png 0.7
	! python3 checks/ir_map.py tests/cases/ir_map_pins.csv $(IR)/cases/no_die.png 0.7 tests/cases/ir_map_no_die.def
	! python3 checks/ir_map.py tests/cases/ir_map_pins.csv $(IR)/cases/outside.png 0.7 tests/cases/ir_map_small_die.def
	python3 checks/ir_map.py tests/cases/ir_map_pins.csv $(IR)/cases/pins.png 0.7 tests/cases/ir_map_die.def
	rm $(IR)/cases/pins.png
	test -z "$$(ls $(IR)/cases/*.png 2>/dev/null)"

# ----------------------------------------------------------------------------
# Top drop with the memories at the requirements' figures
# ----------------------------------------------------------------------------
# The sign-off command counts each memory at its Liberty power plus the
# limits' macro_mw, and has no setting that takes a memory at a figure alone
# (signoff/pending, wcb_top:ir). This run stands in: the same analysis
# engine as the sign-off command (OpenROAD's), the top's routed DEF and
# sources, and the instance powers of both levels' sign-off reports, once on
# the measured basis, whose worst drop must equal sign-off's, and once with
# every memory at its figure alone, which is judged against the top's limit.
IR_BASIS      := $(IR)/basis
IR_BASIS_PNR  := openroad -no_init -no_splash -exit -threads 1
IR_BASIS_NETS := VDD=0.7 VDD_WCB=0.7 VSS=0

# $(call ir_basis_run,BASIS) prepares one basis and analyses its three nets
# side by side; it fails if any session fails.
define ir_basis_run
python3 checks/ir_basis.py prepare $(1) $(IR_TOP_OUT)/power/instances.tsv $(IR_PART_OUT)/power/instances.tsv \
  signoff/wcb_top.limits.toml signoff/wcb_part.limits.toml signoff/wcb_top.toml $(IR_BASIS)/$(1) $(IR_BASIS_NETS) && \
for net in VDD VDD_WCB VSS; do \
  IRB_DEF=$(TOP)/eco.def IRB_PART_LEF=$(PART)/wcb_part.lef IRB_OUT=$(IR_BASIS)/$(1) IRB_NET=$$net IRB_SUPPLY=0.7 \
    $(IR_BASIS_PNR) checks/ir_basis.tcl > $(IR_BASIS)/$(1)/$$net.log 2>&1 & \
done; \
failed=0; for job in $$(jobs -p); do wait $$job || failed=1; done; \
grep -h '^FAIL' $(IR_BASIS)/$(1)/*.log; \
test $$failed -eq 0
endef

ir-basis:
	rm -rf $(IR_BASIS)
	status=0; \
	{ $(call ir_basis_run,measured) ; } || status=1; \
	{ $(call ir_basis_run,requirements) ; } || status=1; \
	python3 checks/ir_basis.py agree $(IR_TOP_OUT)/report.json $(IR_BASIS)/measured $(IR_BASIS_NETS) || status=1; \
	cat $(IR_BASIS)/requirements/basis.txt || status=1; \
	python3 checks/ir_basis.py judge signoff/wcb_top.limits.toml $(IR_BASIS)/requirements $(IR_BASIS_NETS) || status=1; \
	test $$status -eq 0

# Limits without the memories' figures, a power row short of a field, a drop
# over the limit and a worst drop 0.1 mV off sign-off's must each fail; the
# same reports with the real limits and a drop under the limit pass.
IR_BASIS_CASE_ARGS = tests/cases/ir_basis_top_power.tsv tests/cases/ir_basis_part_power.tsv

ir-basis-case:
	@mkdir -p $(IR_BASIS)/cases
	python3 checks/ir_basis.py prepare requirements $(IR_BASIS_CASE_ARGS) signoff/wcb_top.limits.toml \
	  signoff/wcb_part.limits.toml signoff/wcb_top.toml $(IR_BASIS)/cases/good $(IR_BASIS_NETS)
	! python3 checks/ir_basis.py prepare requirements $(IR_BASIS_CASE_ARGS) tests/cases/ir_basis_no_figures.toml \
	  signoff/wcb_part.limits.toml signoff/wcb_top.toml $(IR_BASIS)/cases/no_figures $(IR_BASIS_NETS)
	! python3 checks/ir_basis.py prepare requirements tests/cases/ir_basis_top_power.tsv \
	  tests/cases/ir_basis_unparsed_power.tsv signoff/wcb_top.limits.toml signoff/wcb_part.limits.toml \
	  signoff/wcb_top.toml $(IR_BASIS)/cases/unparsed $(IR_BASIS_NETS)
	python3 checks/ir_basis.py judge signoff/wcb_top.limits.toml tests/cases/ir_basis_drops VDD=0.7
	! python3 checks/ir_basis.py judge signoff/wcb_top.limits.toml tests/cases/ir_basis_drops VDD=0.7 VSS=0
	! python3 checks/ir_basis.py agree tests/cases/ir_basis_report.json tests/cases/ir_basis_drops VDD=0.7 VSS=0
	! python3 checks/ir_basis.py judge signoff/wcb_top.limits.toml $(IR_BASIS)/cases/absent VDD=0.7

# ----------------------------------------------------------------------------
# M4 pads on the memories' supply pins
# ----------------------------------------------------------------------------
# The memories have no layout, so the deck sees the pads of the vias onto
# their M4 supply pins alone, 96 nm tall, and flags M4.W.3. Every such marker
# of a sign-off run must lie on a memory's supply pin; any other fails.
drc-pads:
	status=0; \
	python3 checks/drc_pin_pads.py $(DRC_PART_OUT)/drc/violations.txt $(PART)/eco.def $(MEMORY_LEFS) || status=1; \
	python3 checks/drc_pin_pads.py $(DRC_TOP_OUT)/drc/violations.txt $(TOP)/eco.def $(MEMORY_LEFS) \
	  wcb_part=$(PART)/eco.def || status=1; \
	test $$status -eq 0

# A marker on a pin passes, and a marker 0.5 um off every pin must end in
# exit 1, not in an unread input.
drc-pads-case:
	python3 checks/drc_pin_pads.py tests/cases/drc_pin_pads_on_pin.txt tests/cases/drc_pin_pads.def $(MEMORY_LEFS)
	python3 checks/drc_pin_pads.py tests/cases/drc_pin_pads_outside.txt tests/cases/drc_pin_pads.def $(MEMORY_LEFS); \
	  test $$? -eq 1
