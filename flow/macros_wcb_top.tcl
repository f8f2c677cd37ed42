# ============================================================================
# macros_wcb_top.tcl : partition row and FIFO macros
# ============================================================================

set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set die         [$block getDieArea]
set core        [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

# ---------------------------------------------------------------------------
# Partition row
# ---------------------------------------------------------------------------
# West to east over the south strip. Each partition is snapped so that its
# pins lie on the top's routing tracks. The bands of every partition line up
# with the top's, which are continued from the row's placed origin.
set part_width  [expr {$part_sites * $site_width}]
set part_height [expr {$part_rows * $row_height}]
set part_y      [expr {$core_bottom + $south_rows * $row_height}]
set part_x      [expr {$core_left + $west_sites * $site_width}]
foreach name $partitions {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "floorplan: partition $name is missing"
  }
  place_macro -macro_name $name -location [list $part_x $part_y] -orientation R0
  $inst setPlacementStatus FIRM
  set part_x [expr {$part_x + $part_width + $channel_sites * $site_width}]
}
set first_part [[$block findInst [lindex $partitions 0]] getBBox]
set band_base  [expr {[$first_part yMin] / double($dbu)}]
set band_top   [expr {[$first_part yMax] / double($dbu)}]

# ---------------------------------------------------------------------------
# FIFO row
# ---------------------------------------------------------------------------
# Six register files at the middle of the north band, ordered by name. The
# west three are mirrored so that every pin edge faces the middle, and a
# wider gap there takes both facing pin edges. The row stands near the north
# edge, so that the beat wires that pass it have the rest of the band below.
set fifo_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend fifo_macros [$inst getName]
  }
}
set fifo_macros [lsort -dictionary $fifo_macros]
set fifo_count  [llength $fifo_macros]
set half        [expr {$fifo_count / 2}]
set master      [[$block findInst [lindex $fifo_macros 0]] getMaster]
set fifo_width  [expr {[$master getWidth] / double($dbu)}]
set fifo_height [expr {[$master getHeight] / double($dbu)}]
set row_width   [expr {$fifo_count * $fifo_width + ($fifo_count - 2) * $fifo_gap + $fifo_middle_gap}]
set fifo_x      [expr {($core_left + $core_right - $row_width) / 2.0}]
set band_bottom [expr {$part_y + $part_height}]
set fifo_rows   [expr {int(($core_top - $band_bottom - $fifo_height) / $row_height) - $fifo_top_rows}]
set fifo_y      [expr {$band_bottom + $fifo_rows * $row_height}]
foreach name $fifo_macros index [lsearch -all $fifo_macros *] {
  set west [expr {$index < $half}]
  set x    [expr {round($fifo_x * 1000) / 1000.0}]
  place_macro -macro_name $name -location [list $x $fifo_y] -orientation [expr {$west ? "MY" : "R0"}]
  [$block findInst $name] setPlacementStatus FIRM
  set gap [expr {$index == $half - 1 ? $fifo_middle_gap : $fifo_gap}]
  set fifo_x [expr {$fifo_x + $fifo_width + $gap}]
}
