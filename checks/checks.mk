# ============================================================================
# checks.mk : scan, reset, off-state and power intent checks
# ============================================================================

CHECKS       := $(BUILD)/checks
CHECK_CASES  := $(CHECKS)/cases
CELL_MODELS  := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
                  asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
                  asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
CHECK_RTL    := rtl/wcb_pkg.sv $(filter-out rtl/wcb_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CHECK_MODELS := tb/wcb_tb_mem_pkg.sv $(sort $(wildcard macros/*.sv))

.PHONY: own-checks own-check-cases
.PHONY: scan-check scan-check-part scan-check-top scan-check-case
.PHONY: reset-x-check reset-x-check-case off-state-check off-state-check-case
.PHONY: upf-check upf-check-case

own-checks: scan-check reset-x-check off-state-check upf-check

own-check-cases: scan-check-case reset-x-check-case off-state-check-case upf-check-case

# ----------------------------------------------------------------------------
# Final netlists
# ----------------------------------------------------------------------------
# The scan shift runs on the netlists of the repair round, which the layout
# writes beside its database, so every chain is simulated as signed.
PART_NETLIST := $(BUILD)/wcb_part/eco.v
TOP_NETLIST  := $(BUILD)/wcb_top/eco.v

$(PART_NETLIST) $(TOP_NETLIST): $(BUILD)/%/eco.v: $(BUILD)/%/eco.odb

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------
# The kit's simulation models cover the regular threshold cells only. The
# low and super-low threshold cells have the same function and pins, so a
# copy of the netlist names the regular ones.
SCAN    := $(CHECKS)/scan
VT_NAME := s/_ASAP7_75t_\(L\|SL\) /_ASAP7_75t_R /

$(SCAN)/wcb_part/netlist.v: $(PART_NETLIST)
	@mkdir -p $(dir $@)
	sed '$(VT_NAME)' $< > $@

$(SCAN)/wcb_top/netlist.v: $(PART_NETLIST) $(TOP_NETLIST)
	@mkdir -p $(dir $@)
	cat $^ | sed '$(VT_NAME)' > $@

# $(call scan_run,FOLDER,NETLIST,OPTIONS) simulates the chains that
# FOLDER/chains.svh describes. The run passes only on its own pass line.
define scan_run
printf '%s\n' $(CELL_MODELS) $(CHECK_MODELS) $(2) +incdir+$(1) $(3) checks/scan_tb.sv > $(1)/files.f; \
$(SIM_NETLIST) -f $(1)/files.f --top scan_tb > $(1)/sim.log 2>&1; \
status=$$?; \
grep -E '^(chain|isolation|SCAN|MISMATCH|ERROR)' $(1)/sim.log | head -60; \
grep -q '^SCAN PASS' $(1)/sim.log && test $$status -eq 0
endef

# The tracer writes the chains before it reports clock gates without a test
# enable, so the simulation runs in either case and the target still fails.
scan-check: scan-check-part scan-check-top

scan-check-part: $(SCAN)/wcb_part/netlist.v
	rm -f $(SCAN)/wcb_part/chains.svh
	python3 checks/scan_chains.py wcb_part $(SCAN)/wcb_part $(PART_NETLIST); \
	  traced=$$?; \
	  test -f $(SCAN)/wcb_part/chains.svh || exit 1; \
	  { $(call scan_run,$(SCAN)/wcb_part,$(SCAN)/wcb_part/netlist.v,) ; } && test $$traced -eq 0

scan-check-top: $(SCAN)/wcb_top/netlist.v
	rm -f $(SCAN)/wcb_top/chains.svh
	python3 checks/scan_chains.py wcb_top $(SCAN)/wcb_top $(PART_NETLIST) $(TOP_NETLIST); \
	  traced=$$?; \
	  test -f $(SCAN)/wcb_top/chains.svh || exit 1; \
	  { $(call scan_run,$(SCAN)/wcb_top,$(SCAN)/wcb_top/netlist.v,+define+SCAN_TOP) ; } && test $$traced -eq 0

# One scan link of the partition is cut. Both the tracer and the simulation
# with the intact chain lengths must fail.
scan-check-case: $(SCAN)/wcb_part/netlist.v
	@mkdir -p $(CHECK_CASES)/scan/trace
	sed -f tests/cases/scan_cut_chain.sed $< > $(CHECK_CASES)/scan/netlist.v
	! cmp -s $< $(CHECK_CASES)/scan/netlist.v
	! python3 checks/scan_chains.py wcb_part $(CHECK_CASES)/scan/trace $(CHECK_CASES)/scan/netlist.v
	python3 checks/scan_chains.py wcb_part $(CHECK_CASES)/scan $(PART_NETLIST) > /dev/null; \
	  test -f $(CHECK_CASES)/scan/chains.svh
	! { $(call scan_run,$(CHECK_CASES)/scan,$(CHECK_CASES)/scan/netlist.v,) ; }
	grep -q 'SCAN FAIL:' $(CHECK_CASES)/scan/sim.log

# ----------------------------------------------------------------------------
# Four-state runs of the RTL
# ----------------------------------------------------------------------------
# $(call rtl_run,FOLDER,BENCH,RTL) runs a bench in four states on the RTL
# files given, and passes only on the bench's own pass line.
define rtl_run
mkdir -p $(1); \
printf '%s\n' $(CELL_MODELS) $(CHECK_MODELS) $(3) +incdir+checks checks/$(2).sv > $(1)/$(2).f; \
$(SIM) -f $(1)/$(2).f --top $(2) > $(1)/$(2).log 2>&1; \
status=$$?; \
grep -vE 'ProcAssertFail|^ +Time:' $(1)/$(2).log | tail -12; \
grep -qE '^[A-Z -]+ PASS' $(1)/$(2).log && test $$status -eq 0
endef

reset-x-check:
	{ $(call rtl_run,$(CHECKS)/rtl,reset_x_tb,$(CHECK_RTL)) ; }

off-state-check:
	{ $(call rtl_run,$(CHECKS)/rtl,off_state_tb,$(CHECK_RTL)) ; }

# Each case edits a copy of one RTL file, checks that the edit took, and
# expects the run to fail.
reset-x-check-case:
	@mkdir -p $(CHECK_CASES)/reset
	sed -f tests/cases/reset_x_no_off_req_reset.sed rtl/wcb_pwr_ctrl.sv > $(CHECK_CASES)/reset/wcb_pwr_ctrl.sv
	! cmp -s rtl/wcb_pwr_ctrl.sv $(CHECK_CASES)/reset/wcb_pwr_ctrl.sv
	! { $(call rtl_run,$(CHECK_CASES)/reset,reset_x_tb,$(subst rtl/wcb_pwr_ctrl.sv,$(CHECK_CASES)/reset/wcb_pwr_ctrl.sv,$(CHECK_RTL))) ; }
	grep -q '^UNKNOWN' $(CHECK_CASES)/reset/reset_x_tb.log

off-state-check-case:
	@mkdir -p $(CHECK_CASES)/off
	sed -f tests/cases/off_state_unclamped_bit.sed rtl/wcb_clamp.sv > $(CHECK_CASES)/off/wcb_clamp.sv
	! cmp -s rtl/wcb_clamp.sv $(CHECK_CASES)/off/wcb_clamp.sv
	! { $(call rtl_run,$(CHECK_CASES)/off,off_state_tb,$(subst rtl/wcb_clamp.sv,$(CHECK_CASES)/off/wcb_clamp.sv,$(CHECK_RTL))) ; }
	grep -q 'partitions off' $(CHECK_CASES)/off/off_state_tb.log

# ----------------------------------------------------------------------------
# Power intent
# ----------------------------------------------------------------------------
# Each file is read on its level's placed layout, and every domain element
# must be an instance there.
upf-check: $(BUILD)/wcb_part/place.odb $(BUILD)/wcb_top/place.odb
	LAYOUT=$(BUILD)/wcb_part/place.odb UPF=upf/wcb_part.upf ISOLATIONS=0 $(PNR) checks/upf_check.tcl
	LAYOUT=$(BUILD)/wcb_top/place.odb UPF=upf/wcb_top.upf ISOLATIONS=2 $(PNR) checks/upf_check.tcl

upf-check-case: $(BUILD)/wcb_top/place.odb
	@mkdir -p $(CHECK_CASES)/upf
	sed -f tests/cases/upf_missing_partition.sed upf/wcb_top.upf > $(CHECK_CASES)/upf/wcb_top.upf
	! cmp -s upf/wcb_top.upf $(CHECK_CASES)/upf/wcb_top.upf
	! LAYOUT=$< UPF=$(CHECK_CASES)/upf/wcb_top.upf ISOLATIONS=2 $(PNR) checks/upf_check.tcl

# ----------------------------------------------------------------------------
# Clock cells
# ----------------------------------------------------------------------------
# The cells on the top's clock networks in its last layout, which its
# equivalence proof does not judge for pulses. The case puts an AND gate on
# a partition's clock and must fail.
CLOCK_CELLS = LEVEL=wcb_top LAYOUT=$(BUILD)/wcb_top/eco.odb SYNTH=$(BUILD)/wcb_top/synth.v RTL=rtl \
              CLOCKS="clk_core clk_axi scan_clk"

clock-cells: $(BUILD)/wcb_top/eco.odb
	$(CLOCK_CELLS) $(PNR) checks/clock_cells.tcl

clock-cells-case: $(BUILD)/wcb_top/eco.odb
	! $(CLOCK_CELLS) EDIT=tests/cases/clock_cells_gate.tcl $(PNR) checks/clock_cells.tcl

.PHONY: clock-cells clock-cells-case

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
# Arrivals at the registers of each level's repair round in functional and
# shift mode at both corners, and at the top the latency of each partition
# pin with the arrival that it gives the partition's registers.
CLOCKS := $(CHECKS)/clocks

.PHONY: clock-report clock-report-case

clock-report: $(BUILD)/wcb_part/eco.odb $(BUILD)/wcb_top/eco.odb
	@mkdir -p $(CLOCKS)
	for level in wcb_part wcb_top; do for mode in func shift; do for corner in slow fast; do \
	  LEVEL=$$level MODE=$$mode CORNER=$$corner LAYOUT=$(BUILD)/$$level/eco.odb SPEF=$(BUILD)/$$level/eco.spef \
	    REPORT=$(CLOCKS)/$${level}_$${mode}_$${corner}.rpt $(PNR) checks/clock_tree_report.tcl > $(CLOCKS)/$${level}_$${mode}_$${corner}.log 2>&1 \
	    || { tail -5 $(CLOCKS)/$${level}_$${mode}_$${corner}.log; exit 1; }; \
	done; done; done
	cat $(CLOCKS)/*.rpt

clock-report-case: $(BUILD)/wcb_part/eco.odb
	@mkdir -p $(CLOCKS)
	! LEVEL=wcb_part MODE=func CORNER=slow LAYOUT=$< SPEF=$(BUILD)/wcb_part/eco.spef EDIT=tests/cases/clock_report_cut_clock.tcl \
	  REPORT=$(CLOCKS)/case.rpt $(PNR) checks/clock_tree_report.tcl > $(CLOCKS)/case.log 2>&1
	grep -q "reaches none" $(CLOCKS)/case.log
