# ============================================================================
# macros_wcb_part.tcl : partition macro columns and keep-outs
# ============================================================================

# ---------------------------------------------------------------------------
# Macros by kind and lane
# ---------------------------------------------------------------------------
# Lane and pair numbers are read from the hierarchical names, so the order
# holds for either lane count.
proc name_index {name word} {
  if {[regexp "${word}\\D*(\\d+)" $name -> index]} {
    return $index
  }
  return 0
}

set block [ord::get_db_block]
set data_macros  {}
set check_macros {}
set mask_macros  {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeram7_64x256   { lappend data_macros  [list [name_index $name lane] $name] }
    fakeram7_64x21    { lappend check_macros [list [name_index $name lane] $name] }
    fakeregfile_64x64 { lappend mask_macros  [list [name_index $name mask] $name] }
  }
}
foreach kind {data_macros check_macros mask_macros} {
  set $kind [lmap entry [lsort -integer -index 0 [lsort -index 1 [set $kind]]] {lindex $entry 1}]
  if {[llength [set $kind]] != 4} {
    error "floorplan: expected 4 $kind, found [llength [set $kind]]"
  }
}

# ---------------------------------------------------------------------------
# Placement with halo and pin channel
# ---------------------------------------------------------------------------
# West macros are mirrored (MY) so that their pin edge faces the centre.
# Each macro is snapped so that its pins lie on the routing tracks, because
# the router finds no access to pins between tracks.
# In front of each pin edge a partial blockage keeps room for the hold
# buffers that the clock tree stage adds.
set dbu        [$block getDbUnitsPerMicron]
set die        [$block getDieArea]
set core       [$block getCoreArea]
set core_left  [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]

proc place_column_macro {name side y channel} {
  global block dbu core_left core_right macro_halo pin_channel_width pin_channel_fill
  set inst   [$block findInst $name]
  set master [$inst getMaster]
  set width  [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  if {[lindex $side 0] eq "west"} {
    set x [expr {$core_left + [lindex $side 1]}]
    place_macro -macro_name $name -location [list $x $y] -orientation MY
    set pin_edge [expr {$x + $width + $macro_halo}]
    set channel_box [list $pin_edge $y [expr {$pin_edge + $pin_channel_width}] [expr {$y + $height}]]
  } else {
    set x [expr {$core_right - [lindex $side 1] - $width}]
    place_macro -macro_name $name -location [list $x $y] -orientation R0
    set pin_edge [expr {$x - $macro_halo}]
    set channel_box [list [expr {$pin_edge - $pin_channel_width}] $y $pin_edge [expr {$y + $height}]]
  }
  $inst setPlacementStatus FIRM
  if {$channel} {
    create_blockage -region $channel_box -max_density $pin_channel_fill
  }
}

# ---------------------------------------------------------------------------
# Columns, south to north
# ---------------------------------------------------------------------------
proc macro_size {name axis} {
  global block dbu
  set master [[$block findInst $name] getMaster]
  return [expr {[$master get$axis] / double($dbu)}]
}

set core_bottom [expr {[$core yMin] / double($dbu)}]
set slot_names  [list [lindex $data_macros 0] [lindex $check_macros 0] \
                      [lindex $check_macros 1] [lindex $data_macros 1] [lindex $mask_macros 0]]
set slot_y      [list $core_bottom]
foreach name [lrange $slot_names 0 end-1] gap $column_gaps {
  set top  [expr {[lindex $slot_y end] + [macro_size $name Height] + $gap}]
  set rows [expr {ceil(($top - $core_bottom) / $row_height - 1e-6)}]
  lappend slot_y [expr {$core_bottom + $rows * $row_height}]
}
lassign $slot_y data_south_y check_south_y check_north_y data_north_y mask_y
set mask_inner [expr {[macro_size [lindex $mask_macros 0] Width] + $mask_channel}]

foreach side {west east} first {0 2} {
  place_column_macro [lindex $data_macros $first]             "$side 0" $data_south_y  1
  place_column_macro [lindex $check_macros $first]            "$side 0" $check_south_y 1
  place_column_macro [lindex $check_macros [expr {$first+1}]] "$side 0" $check_north_y 1
  place_column_macro [lindex $data_macros [expr {$first+1}]]  "$side 0" $data_north_y  1
  place_column_macro [lindex $mask_macros $first]             "$side 0" $mask_y        0
  place_column_macro [lindex $mask_macros [expr {$first+1}]]  "$side $mask_inner" $mask_y 1
}
