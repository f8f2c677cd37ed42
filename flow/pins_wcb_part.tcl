# ============================================================================
# pins_wcb_part.tcl : partition pin sides
# ============================================================================

# Crossbar pins on the south edge between the macro columns, the clock and
# the flush beats at the north centre, every other pin on the north edge.
set core_middle [expr {($core_left + $core_right) / 2.0}]
set south_low   [expr {$core_left + $south_reach}]
set south_high  [expr {$core_right - $south_reach}]
set north_low   [expr {$core_middle - $centre_span / 2.0}]
set north_high  [expr {$core_middle + $centre_span / 2.0}]

set south_names {}
set centre_names {}
set north_names {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$port getName]
  if {$name eq $clock_port} {
    continue
  }
  if {[string match $south_pins $name]} {
    lappend south_names $name
  } elseif {[string match $centre_pins $name]} {
    lappend centre_names $name
  } else {
    lappend north_names $name
  }
}
# The clock pin sits on the M5 track nearest the middle, where the top's
# partition clock gate is placed.
set track_pitch 0.048
set track_x     [expr {0.012 + $track_pitch * round(($core_middle - 0.012) / $track_pitch)}]
place_pin -pin_name $clock_port -layer M5 -location [list $track_x [expr {[$die yMax] / double($dbu)}]] \
  -pin_size {0.024 0.2} -force_to_die_boundary

set_io_pin_constraint -pin_names $south_names  -region bottom:$south_low-$south_high
set_io_pin_constraint -pin_names $centre_names -region top:$north_low-$north_high
set_io_pin_constraint -pin_names $north_names  -region top:*
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -corner_avoidance $pin_corner
