# ============================================================================
# route_check_moved_cell.tcl : one cell moved off its wires
# ============================================================================

# Applied to a routed layout before the route check, which must then fail on
# the nets whose wires no longer reach the moved cell's pins.
set block [ord::get_db_block]
set shift [expr {2 * [$block getDbUnitsPerMicron]}]
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getITermCount] >= 3 && [$net getWire] ne "NULL"} {
    set inst [[lindex [$net getITerms] end] getInst]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $shift}] $y
    puts "case: [$inst getName] moved by 2 um off the wires of [$net getName]"
    break
  }
}
