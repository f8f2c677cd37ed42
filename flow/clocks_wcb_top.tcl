# ============================================================================
# clocks_wcb_top.tcl : clock root, partition gates and port stages
# ============================================================================

# The core clock mux is placed under the clk_core pin at the north centre,
# and the clock gate of each partition just above that partition's clock pin
# with the stage of its enable, so the tree grows from the root and each
# partition branch ends at its pin.
# Detailed placement later moves them to the nearest legal sites.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set row   [[[lindex [$block getRows] 0] getSite] getHeight]

set held {}
proc move_cells {pattern x y} {
  global block held
  set moved 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend held $inst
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

# The clk_axi mux goes just inside the clk_axi pin on the west edge, so that
# its tree, which the clock tree stage builds behind it, starts there.
set axi_box [[$block findBTerm $axi_clock_port] getBBox]
set axi_x   [expr {[[$block getCoreArea] xMin] + 2 * $row}]
set axi_y   [expr {([$axi_box yMin] + [$axi_box yMax]) / 2}]
move_cells $axi_root_cells $axi_x $axi_y

# ---------------------------------------------------------------------------
# Partition clock gates
# ---------------------------------------------------------------------------
foreach name $partitions index [lsearch -all $partitions *] {
  set part [$block findInst $name]
  lassign [[$part findITerm $part_clock_pin] getAvgXY] found pin_x pin_y
  set gate_y [expr {[[$part getBBox] yMax] + $row}]
  move_cells [string map [list %d $index] $part_gate_cells] $pin_x $gate_y
  move_cells [string map [list %d $index] $gate_stage_cells] $pin_x [expr {$gate_y + $row}]
}
puts "clock: root cells at the $clock_port and $axi_clock_port pins, [llength $partitions] partition gates at their pins"

# ---------------------------------------------------------------------------
# Port stages
# ---------------------------------------------------------------------------
# The placer leaves the stage of the ready clamp and the port's reset
# synchronizer where their wires from the power controller and the partition
# meet, up to 400 um from the port, which the 300 ps budget of the ready
# cannot cover. They go to the south strip under the ready pin.
set strip_y [expr {[[$block getCoreArea] yMin] + $row}]
foreach index [lsearch -all $partitions *] {
  set ready_box [[$block findBTerm [string map [list %d $index] $ready_port]] getBBox]
  set ready_x   [expr {([$ready_box xMin] + [$ready_box xMax]) / 2}]
  foreach pattern $port_stage_cells {
    move_cells [string map [list %d $index] $pattern] $ready_x $strip_y
  }
}

# ---------------------------------------------------------------------------
# Placement around the moved cells
# ---------------------------------------------------------------------------
# The logic next to the moved cells follows them in a further timed pass,
# with the moved cells held. They are legalized with the rest afterwards.
global_placement -incremental -timing_driven -density $place_density \
  -timing_driven_net_weight_max $net_weight_max -timing_driven_nets_percentage $net_weight_share
foreach inst $held {
  $inst setPlacementStatus PLACED
}
puts "clock: [llength $held] cells placed by rule, the logic around them placed again"
