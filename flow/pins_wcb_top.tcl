# ============================================================================
# pins_wcb_top.tcl : top pin sides
# ============================================================================

# Each crossbar port lies on the south edge under its partition, the upward
# port on the north edge with the clock in its middle, and the rest on the
# west edge.
set groups {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$port getName]
  if {[regexp {^xb(\d+)_} $name -> index]} {
    dict lappend groups south$index $name
  } elseif {[string match up_* $name]} {
    dict lappend groups north $name
  } elseif {$name eq $clock_port} {
    dict lappend groups clock $name
  } else {
    dict lappend groups west $name
  }
}

foreach name $partitions index [lsearch -all $partitions *] {
  set box  [[$block findInst $name] getBBox]
  set low  [expr {[$box xMin] / double($dbu) + $south_reach}]
  set high [expr {[$box xMax] / double($dbu) - $south_reach}]
  set_io_pin_constraint -pin_names [dict get $groups south$index] -region bottom:$low-$high
}
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set_io_pin_constraint -pin_names [dict get $groups clock] \
  -region top:[expr {$middle - $centre_span / 2.0}]-[expr {$middle + $centre_span / 2.0}]
set_io_pin_constraint -pin_names [dict get $groups north] -region top:*
set_io_pin_constraint -pin_names [dict get $groups west]  -region left:*
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -corner_avoidance $pin_corner
