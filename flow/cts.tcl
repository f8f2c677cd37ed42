# ============================================================================
# cts.tcl : clock tree, budgets on the tree, setup and hold repair
# ============================================================================

set corners {slow fast}
source flow/load.tcl
read_db $out_dir/place.odb
read_sdc $sdc_file
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# SLVT stays barred where the placement reached the aim.
lassign [slvt_census] logic_count slvt_names
if {[llength $slvt_names] >= floor($slvt_aim * $logic_count)} {
  set_dont_use *_ASAP7_75t_SL
}

# Options of the tree builder beyond OpenROAD's own come from the hook.
set tree_options {}
source_layout_hook cts

# The platform estimates clock wires at about three times the resistance of
# the M5 that the tree is routed on, which would double its insertion delay.
set_wire_rc -clock -layer $clock_wire_layer

# ---------------------------------------------------------------------------
# Memories off the tree
# ---------------------------------------------------------------------------
# The tree builder puts memories on a macro tree of their own, clocked well
# before the registers, which multiplies the hold buffers at their inputs.
# Their clock pins are taken off before the tree is built and hung on the
# register tree afterwards.
set block [ord::get_db_block]
set detached {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getName] in $macro_clock_pins && [$pin getNet] ne "NULL"} {
      lappend detached [list $inst [[$pin getMTerm] getName] [[$pin getNet] getName]]
      $pin disconnect
    }
  }
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

# ---------------------------------------------------------------------------
# Clock gates
# ---------------------------------------------------------------------------
# The RTL gives ICGx1 gates, which the tree builder cannot size. On a level
# that names a clock gate cell, each becomes that cell before the tree.
if {[info exists clock_gate_cell]} {
  set gate_master [[ord::get_db] findMaster $clock_gate_cell]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match ICG* $name] && $name ne $clock_gate_cell} {
      $inst swapMaster $gate_master
      incr swapped
    }
  }
  puts "clock: $swapped clock gates made $clock_gate_cell"
}

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
if {[info exists clock_tree_rule]} {
  lappend tree_options -apply_ndr $clock_tree_rule
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  {*}$tree_options

# ---------------------------------------------------------------------------
# Memories on the register tree
# ---------------------------------------------------------------------------
# A memory clock pin loads 25 fF, as much as a cluster of registers, so each
# memory gets a buffer of its own at its clock pins. The buffer shares its
# input with the nearest leaf buffer that drives registers and descends from
# the net that the memory was on, so the memory is clocked as its registers
# are and never lands behind a clock gate.
set tree_buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend tree_buffers $inst
  }
}
proc pin_net {inst output} {
  foreach pin [$inst getITerms] {
    if {$output ? [$pin isOutputSignal] : [$pin isInputSignal]} {
      return [$pin getNet]
    }
  }
  return NULL
}
proc nets_above {inst tree_buffers} {
  set nets {}
  while {[set input [pin_net $inst 0]] ne "NULL"} {
    lappend nets [$input getName]
    set driver NULL
    foreach pin [$input getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "NULL" || [lsearch -exact $tree_buffers $driver] < 0} {
      break
    }
    set inst $driver
  }
  return $nets
}
set leaves {}
foreach inst $tree_buffers {
  set net [pin_net $inst 1]
  if {$net eq "NULL"} {
    continue
  }
  set registers 0
  foreach pin [$net getITerms] {
    set master [[$pin getInst] getMaster]
    if {[$pin isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
      incr registers
    }
  }
  if {$registers > 0} {
    lappend leaves [list $inst [nets_above $inst $tree_buffers]]
  }
}

set memories [lsort -unique [lmap entry $detached {lindex $entry 0}]]
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set hung 0
foreach memory $memories {
  set pins {}
  foreach entry $detached {
    lassign $entry inst pin_name net_name
    if {$inst eq $memory} {
      lappend pins [$inst findITerm $pin_name]
      set original $net_name
    }
  }
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf buffer above
    if {[lsearch -exact $above $original] < 0} {
      continue
    }
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    foreach pin $pins {
      $pin connect [$block findNet $original]
    }
    puts "clock: [$memory getName] has no leaf below $original and stays on it"
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_memory_$hung"]
  set net    [odb::dbNet_create $block "clknet_memory_$hung"]
  $net setSigType CLOCK
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [pin_net $best 0]
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  incr hung
}
puts "clock: $hung memories on buffers of their own beside [llength $leaves] register leaves"

# Tree work of the level's own
if {[file exists flow/tree_$level.tcl]} {
  source flow/tree_$level.tcl
}

# ---------------------------------------------------------------------------
# Budgets on the tree
# ---------------------------------------------------------------------------
# Port budgets count from the mean clock arrival once the tree exists, so the
# SDC is read again before any repair.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source flow/output_aim.tcl
detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 1

# ---------------------------------------------------------------------------
# Setup and hold repair
# ---------------------------------------------------------------------------
# Both corners are loaded, so hold is repaired at the fast one and setup
# kept at the slow one.
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement

estimate_parasitics -placement
source flow/slvt_limit.tcl
check_placement

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set report $out_dir/cts.rpt
source flow/report.tcl
report_cts -out_file $out_dir/cts_tree.rpt

write_db      $out_dir/cts.odb
write_def     $out_dir/cts.def
write_verilog $out_dir/cts.v
