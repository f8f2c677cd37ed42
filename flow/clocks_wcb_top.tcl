# ============================================================================
# clocks_wcb_top.tcl : clock root and partition clock gates
# ============================================================================

# The core clock mux is placed under the clk_core pin at the north centre,
# and the clock gate of each partition just above that partition's clock pin,
# so the tree grows from the root and each partition branch ends at its pin.
# Detailed placement later moves them to the nearest legal sites.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set row   [[[lindex [$block getRows] 0] getSite] getHeight]

proc move_cells {pattern x y} {
  global block
  set moved 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
  if {$moved == 0} {
    error "clock: no cell matches $pattern"
  }
  return $moved
}

# ---------------------------------------------------------------------------
# Root
# ---------------------------------------------------------------------------
set root_box [[$block findBTerm $clock_port] getBBox]
set root_x   [expr {([$root_box xMin] + [$root_box xMax]) / 2}]
set root_y   [expr {[[$block getCoreArea] yMax] - 2 * $row}]
move_cells $clock_root_cells $root_x $root_y

# ---------------------------------------------------------------------------
# Partition clock gates
# ---------------------------------------------------------------------------
foreach name $partitions index [lsearch -all $partitions *] {
  set part [$block findInst $name]
  lassign [[$part findITerm $part_clock_pin] getAvgXY] found pin_x pin_y
  set gate_y [expr {[[$part getBBox] yMax] + $row}]
  move_cells [string map [list %d $index] $part_gate_cells] $pin_x $gate_y
}
puts "clock: root cells at the $clock_port pin, [llength $partitions] partition gates at their pins"
