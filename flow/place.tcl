# ============================================================================
# place.tcl : global placement, scan stitching, repair and legalization
# ============================================================================

source flow/load.tcl
if {[info exists ::env(FLOW_SDC)]} {
  set sdc_file $::env(FLOW_SDC)
}
read_db $out_dir/floorplan.odb
read_sdc $sdc_file
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Options that only the layout tool has come from a hook file outside the
# flow, which may read the stage name.
set stage place
if {[info exists ::env(LAYOUT_HOOK)]} {
  source $::env(LAYOUT_HOOK)
}

# ---------------------------------------------------------------------------
# First placement and scan chains
# ---------------------------------------------------------------------------
global_placement -density $place_density -skip_io
source flow/scan_stitch.tcl

# ---------------------------------------------------------------------------
# Timing-driven placement
# ---------------------------------------------------------------------------
global_placement -timing_driven -density $place_density -skip_initial_place \
  -timing_driven_net_weight_max $net_weight_max -timing_driven_nets_percentage $net_weight_share
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# The pin channels only steer global placement. Taps and endcaps sit under
# them, which the legality check refuses, so they go once cells are legal.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# A second repair on the legal placement sees the real cell positions.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
estimate_parasitics -placement
set report $out_dir/place.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_design_area >> $report
report_checks -path_delay max -group_path_count $report_paths -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

write_db  $out_dir/place.odb
write_def $out_dir/place.def
