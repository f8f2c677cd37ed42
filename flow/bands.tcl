# ============================================================================
# bands.tcl : M6 routing blockages for the crossbar return buses
# ============================================================================

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set layer  [[ord::get_db_tech] findLayer $band_layer]
set bands  0
if {![info exists band_base]} {
  set band_base 0.0
  set band_top  [expr {[$die yMax] / double($dbu)}]
}
for {set y [expr {$band_base + $band_offset}]} {$y + $band_height <= $band_top + 1e-6} {set y [expr {$y + $band_pitch}]} {
  odb::dbObstruction_create $block $layer [$die xMin] [expr {round($y * $dbu)}] \
    [$die xMax] [expr {round(($y + $band_height) * $dbu)}]
  incr bands
}
puts "bands: $bands on $band_layer, $band_height um every $band_pitch um from $band_offset um"
