# ============================================================================
# route_check_unrouted.tcl : one signal net loses its wire
# ============================================================================

# Applied to a routed layout before the route check, which must then fail on
# an unrouted net.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getITermCount] >= 2 && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    puts "case: wire of [$net getName] removed"
    break
  }
}
