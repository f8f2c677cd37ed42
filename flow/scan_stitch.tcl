# ============================================================================
# scan_stitch.tcl : chains by location after global placement
# ============================================================================

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Scan flops and ports by position
# ---------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set flop_count [llength $flops]
if {$flop_count < $scan_chains} {
  error "scan: $flop_count scan flops for $scan_chains chains"
}

# Chain k runs from scan_in[k] to scan_out[k]. Chains take the strips west
# to east in the order of their scan inputs along the edge.
set in_ports {}
for {set index 0} {$index < $scan_chains} {incr index} {
  set bit [expr {$scan_first + $index}]
  set in_port  [$block findBTerm "$scan_in_port\[$bit\]"]
  set out_port [$block findBTerm "$scan_out_port\[$bit\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "scan: port $scan_in_port or $scan_out_port bit $bit is missing"
  }
  set box [$in_port getBBox]
  lappend in_ports [list [expr {([$box xMin] + [$box xMax]) / 2}] $in_port $out_port]
}
set in_ports  [lsort -integer -index 0 $in_ports]
set out_ports [lmap entry $in_ports {lindex $entry 2}]
set in_ports  [lmap entry $in_ports {lindex $entry 1}]

proc port_net {port} {
  global block
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$port getName]]
    $port connect $net
  }
  return $net
}

proc output_net {inst} {
  global block
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]_qn"]
    $pin connect $net
  }
  return $net
}

# ---------------------------------------------------------------------------
# Chain order
# ---------------------------------------------------------------------------
# The die is cut into vertical strips of equal flop count, one chain each.
# A chain runs south along the
# west half of its strip and back north along the east half, so both ends
# lie near the pins on the north edge.
set flops [lsort -integer -index 0 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chains}]
  set last  [expr {($chain + 1) * $flop_count / $scan_chains - 1}]
  set strip [lrange $flops $first $last]
  set half  [expr {[llength $strip] / 2}]
  set down  [lsort -integer -decreasing -index 1 [lrange $strip 0 [expr {$half - 1}]]]
  set up    [lsort -integer -increasing -index 1 [lrange $strip $half end]]
  lappend chains [lmap entry [concat $down $up] {lindex $entry 2}]
}

# The scan ports are timed on scan_clock, where a level names it, so each
# chain begins and ends on a register of that clock. The nearest such
# register along the chain takes the end's place.
if {[info exists scan_clock]} {
  set port_clocked {}
  foreach cell [all_registers -clock [get_clocks $scan_clock] -cells] {
    dict set port_clocked [[sta::sta_to_db_inst $cell] getName] 1
  }
  set ordered {}
  foreach chain $chains {
    foreach end {head tail} {
      if {$end eq "tail"} {
        set chain [lreverse $chain]
      }
      set index 0
      while {$index < [llength $chain] && ![dict exists $port_clocked [[lindex $chain $index] getName]]} {
        incr index
      }
      if {$index > 0 && $index < [llength $chain]} {
        set chain [linsert [lreplace $chain $index $index] 0 [lindex $chain $index]]
      }
    }
    lappend ordered [lreverse $chain]
  }
  set chains $ordered
}

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------
# The scan outputs are tied low in the netlist. Their old drivers are taken
# off, and removed with their tie cells once nothing else reads them.
proc remove_dead_driver {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      return
    }
    lappend drivers [$pin getInst]
  }
  foreach inst $drivers {
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_driver $input
    }
  }
  odb::dbNet_destroy $net
}

set lengths {}
foreach chain $chains in_port $in_ports out_port $out_ports {
  set previous [port_net $in_port]
  foreach inst $chain {
    set scan_pin [$inst findITerm SI]
    $scan_pin disconnect
    $scan_pin connect $previous
    set previous [output_net $inst]
  }
  set old_net [$out_port getNet]
  $out_port disconnect
  $out_port connect $previous
  if {$old_net ne "NULL"} {
    remove_dead_driver $old_net
  }
  lappend lengths [llength $chain]
}
puts "scan: $flop_count flops in $scan_chains chains of [join $lengths {, }]"
