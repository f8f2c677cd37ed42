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
source_layout_hook place

source flow/output_aim.tcl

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

# Clock cells that the level places by its own rules
if {[file exists flow/clocks_$level.tcl]} {
  source flow/clocks_$level.tcl
}

# ---------------------------------------------------------------------------
# Port buffers and repair
# ---------------------------------------------------------------------------
# One strong buffer stands at each port, so that the partition's pins see
# the same driver and load whatever the logic behind them.
buffer_ports -inputs  -buffer_cell $port_buffer
buffer_ports -outputs -buffer_cell $port_buffer

# Later repair could rebuffer a port's net and hang logic on the port itself,
# so each net between a port and its buffer is kept as it is.
foreach port [concat [all_inputs] [all_outputs]] {
  set net  [get_nets -of_objects $port]
  set pins [get_pins -of_objects $net]
  if {[llength $pins] == 1 && [get_property [get_cells -of_objects $pins] ref_name] eq $port_buffer} {
    set_dont_touch $net
  }
}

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

# ---------------------------------------------------------------------------
# SLVT share
# ---------------------------------------------------------------------------
estimate_parasitics -placement
source flow/slvt_limit.tcl
detailed_placement
check_placement

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
read_sdc $sdc_file
estimate_parasitics -placement
set report $out_dir/place.rpt
source flow/report.tcl

write_db      $out_dir/place.odb
write_def     $out_dir/place.def
write_verilog $out_dir/place.v
