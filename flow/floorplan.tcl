# ============================================================================
# floorplan.tcl : die, macros, bands, taps, grid, pins and scan flops
# ============================================================================

source flow/load.tcl

if {[info exists ::env(FLOW_NETLIST)]} {
  set netlist $::env(FLOW_NETLIST)
}
if {[info exists ::env(FLOW_SDC)]} {
  set sdc_file $::env(FLOW_SDC)
}
read_verilog $netlist
link_design $design
read_sdc $sdc_file
source $platform/setRC.tcl

# ---------------------------------------------------------------------------
# Die, core and rows
# ---------------------------------------------------------------------------
foreach library [[ord::get_db] getLibs] {
  if {[$library findSite $site_name] ne "NULL"} {
    set site [$library findSite $site_name]
  }
}
set site_width  [expr {[$site getWidth] / 1000.0}]
set row_height  [expr {[$site getHeight] / 1000.0}]
if {[llength $block_masters] > 0} {
  # The top core holds the west column, the partition row with its channels,
  # and the south strip and north band.
  set block_master [[ord::get_db] findMaster [lindex $block_masters 0]]
  set part_sites   [expr {round([$block_master getWidth] / double([$site getWidth]))}]
  set part_rows    [expr {round([$block_master getHeight] / double([$site getHeight]))}]
  set part_count   [llength $partitions]
  set core_sites   [expr {$west_sites + $part_count * $part_sites + ($part_count - 1) * $channel_sites}]
  set core_rows    [expr {$south_rows + $part_rows + $north_rows}]
}
set core_width  [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" \
  $die_width $die_height $core_width $core_height]

# ---------------------------------------------------------------------------
# Macros, bands and rows
# ---------------------------------------------------------------------------
source flow/macros_$level.tcl
source flow/bands.tcl
tapcell -tapcell_master $tap_master -endcap_master $tap_master \
  -distance $tap_distance -halo_width_x $macro_halo -halo_width_y $macro_halo

# ---------------------------------------------------------------------------
# Power grid and pins
# ---------------------------------------------------------------------------
source flow/grid_$level.tcl
source flow/pins_$level.tcl

# ---------------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------------
source flow/scan_swap.tcl

write_db  $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
