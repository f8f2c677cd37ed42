# ============================================================================
# floorplan_flipped_macro.tcl : west data macro with its pins to the edge
# ============================================================================

# Applied to a placed partition before the floorplan check, which must then
# fail on macro orientation.
set block [ord::get_db_block]
set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256" && [[$inst getBBox] xMax] < $middle} {
    $inst setPlacementStatus PLACED
    $inst setLocationOrient R0
    puts "case: [$inst getName] turned to R0"
    break
  }
}
