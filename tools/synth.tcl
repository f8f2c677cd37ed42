# ============================================================================
# synth.tcl : synthesis of one level at the slow corner
# ============================================================================
# Run from the repository root with the level, the output folder and any
# parameter overrides of the level's top as NAME=VALUE.

set level     [lindex $argv 0]
set out       [lindex $argv 1]
set overrides [lrange $argv 2 end]
file mkdir $out

set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# LVT and RVT are mixed cell by cell, LVT where a path is short of time and RVT
# elsewhere for its lower leakage. LVT is read first. SLVT is left to the layout.
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT} {
  read_liberty [list \
    $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
}

# Macro views are in ns, so they come after the cells that set the units.
set memories {fakeregfile_64x64}
if {$level eq "wcb_part"} {
  set memories {fakeram7_64x256 fakeram7_64x21 fakeregfile_64x64}
}
foreach memory $memories {
  read_liberty $nldm/$memory.lib
}

# The top takes the partition as its timing view once the layout has written
# one, and as a black box before that.
set partition_view build/wcb_part/wcb_part_slow.lib
if {$level eq "wcb_top" && [file exists $partition_view]} {
  read_liberty $partition_view
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# The small xp cells are barred as in the platform, to ease routing. DFFHQx4
# has no scan twin, and scan flops and latches come only from the scan step.
set_dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_*
  DFFLQ*
  DFFASRHQN*
  SDF*
  DHL*
  DLL*
}

# Enables of 32 bits and more get an integrated clock gate. Its test enable is
# tied low here and joined to scan_en by the scan step.
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 32

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
# Every register of the RTL keeps its name and polarity, so the layout and the
# equivalence proofs can pair flip-flops with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Reset gates only where a four-state simulation of the gates would otherwise
# keep an unknown value through the synchronous reset.
set_reset_gates -where_needed

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
set sources [concat rtl/wcb_pkg.sv [lsearch -all -inline -not [lsort [glob rtl/*.sv]] rtl/wcb_pkg.sv]]
set options [list -top $level]
foreach override $overrides {
  lappend options -parameter $override
}
if {$level eq "wcb_top" && ![file exists $partition_view]} {
  lappend options -blackbox wcb_part
}
read_rtl {*}$options $sources

read_sdc -read_dir /opt/signoff constraints/${level}_func.sdc

# Port budgets count from the mean clock arrival at the registers, so clocks
# are taken as ideal here rather than as a tree behind the clock port.
set_clock_latency 0 [all_clocks]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize -stages $out/hints

write_netlist $out/synth.v
write_hints $out/hints
report_results      > $out/synth_results.txt
report_cell_usage   > $out/synth_cells.txt
report_estimate     > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_register_record $out/synth_registers.tsv
