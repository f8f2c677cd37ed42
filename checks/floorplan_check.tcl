# ============================================================================
# floorplan_check.tcl : placed layout against floorplan and scan targets
# ============================================================================

set level    $::env(LEVEL)
set layout   $::env(LAYOUT)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$level.tcl

# ---------------------------------------------------------------------------
# Targets of the specification
# ---------------------------------------------------------------------------
set target(wcb_part,util)          0.62
set target(wcb_part,signal_top)    M6
set target(wcb_part,supply_layer)  M7
set target(wcb_part,chains)        8
set target(wcb_top,util)           0.80
set target(wcb_top,signal_top)     M7
set target(wcb_top,supply_layer)   M9
set target(wcb_top,chains)         4
set target(channel)                12.0
set target(slvt_share)             0.28
set target(band_share)             [expr {1.0 / 3.0}]
set target(band_layer)             M6

set failures 0
proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
if {[string match *.odb $layout]} {
  read_db $layout
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
  foreach block $block_masters {
    read_lef build/$block/$block.lef
  }
  read_def $layout
}
if {[info exists ::env(EDIT)]} {
  source $::env(EDIT)
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set core  [$block getCoreArea]
proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}
proc layer_number {name} {
  global tech
  return [[$tech findLayer $name] getRoutingLevel]
}
# Segments and via landings of a routed net, as pairs of layer and box. A
# segment runs between two points of one path on the path's layer, and a
# via lands on both of its layers at its point.
proc wire_shapes {wire} {
  set shapes  {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last ""
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
      set last ""
    } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne ""} {
        lassign [concat $last $point] x1 y1 x2 y2
        lappend shapes [list [$decoder getLayer] [odb::Rect [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] \
                                                           [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]]
      }
      set last $point
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA || $op == $::odb::dbWireDecoder_VIA} {
      set via [expr {$op == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      if {$last ne ""} {
        lassign $last x y
        foreach layer [list [$via getTopLayer] [$via getBottomLayer]] {
          lappend shapes [list $layer [odb::Rect $x $y $x $y]]
        }
      }
    }
  }
  return $shapes
}
proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
                [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

set macros {}
set cells  {}
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
verdict placement [expr {$unplaced == 0}] "$unplaced of [llength [$block getInsts]] instances unplaced"

# ---------------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------------
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set util [expr {$area / $core_area}]
verdict utilization [expr {$util <= $target($level,util) && $util >= $util_min}] \
  [format "%.1f %% of the core (%.1f to %.1f %%)" [expr {100 * $util}] \
     [expr {100 * $util_min}] [expr {100 * $target($level,util)}]]
verdict utilization_setting [expr {$util_max <= $target($level,util)}] \
  "settings allow [expr {100 * $util_max}] %"

# ---------------------------------------------------------------------------
# Threshold mix
# ---------------------------------------------------------------------------
set slvt 0
set logic_cells 0
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
    continue
  }
  incr logic_cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set slvt_share [expr {$logic_cells > 0 ? double($slvt) / $logic_cells : 0.0}]
verdict slvt_share [expr {$slvt_share <= $target(slvt_share)}] \
  [format "%d of %d cells SLVT, %.1f %% (at most %.0f %%)" $slvt $logic_cells \
     [expr {100 * $slvt_share}] [expr {100 * $target(slvt_share)}]]

# ---------------------------------------------------------------------------
# Macros: orientation and keep-outs
# ---------------------------------------------------------------------------
# Every macro pin edge faces the middle of the die: mirrored in the west
# half, unturned in the east half.
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set wrong {}
foreach inst $macros {
  set box    [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set expect [expr {$centre < $middle ? "MY" : "R0"}]
  if {[[$inst getMaster] getName] in $block_masters} {
    set expect R0
  }
  if {[$inst getOrient] ne $expect} {
    lappend wrong "[$inst getName] [$inst getOrient] (expected $expect)"
  }
}
verdict macro_orientation [expr {[llength $wrong] == 0}] \
  "[llength $macros] macros, [llength $wrong] wrong [join [lrange $wrong 0 2] {; }]"

set intruders 0
set first_intruder ""
set halo [expr {round($macro_halo * $dbu) - 1}]
foreach inst $macros {
  set box [$inst getBBox]
  set keepout [odb::Rect [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                         [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  foreach cell $cells {
    if {[overlaps [$cell getBBox] $keepout]} {
      incr intruders
      if {$first_intruder eq ""} {
        set first_intruder "[$cell getName] near [$inst getName]"
      }
    }
  }
}
verdict keepouts [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro $first_intruder"

# ---------------------------------------------------------------------------
# Channels
# ---------------------------------------------------------------------------
# The mask pair of each column in a partition, and the partition row at
# the top.
proc gaps_between {insts} {
  set boxes [lsort -integer -index 0 [lmap inst $insts {
    set box [$inst getBBox]
    list [$box xMin] [$box xMax]
  }]]
  set gaps {}
  foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
    lappend gaps [um [expr {[lindex $right 0] - [lindex $left 1]}]]
  }
  return $gaps
}
set gaps {}
if {$level eq "wcb_part"} {
  foreach half {west east} {
    set pair {}
    foreach inst $macros {
      set box [$inst getBBox]
      set west [expr {([$box xMin] + [$box xMax]) / 2 < $middle}]
      if {[[$inst getMaster] getName] eq "fakeregfile_64x64" && $west == ($half eq "west")} {
        lappend pair $inst
      }
    }
    lappend gaps {*}[gaps_between $pair]
  }
} else {
  set row {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] in $block_masters} {
      lappend row $inst
    }
  }
  set gaps [gaps_between $row]
}
if {$level eq "wcb_part"} {
  set ok [expr {[llength $gaps] == 2}]
  foreach gap $gaps {
    if {abs($gap - $mask_channel) > 0.01} {
      set ok 0
    }
  }
  verdict channels $ok "mask pair gaps [join $gaps {, }] um (expected $mask_channel)"
} else {
  set ok [expr {[llength $gaps] > 0}]
  foreach gap $gaps {
    if {$gap > $target(channel)} {
      set ok 0
    }
  }
  verdict channels $ok "partition gaps [join $gaps {, }] um (at most $target(channel))"
}

# ---------------------------------------------------------------------------
# Pin sides
# ---------------------------------------------------------------------------
set die_left   [um [$die xMin]]
set die_right  [um [$die xMax]]
set core_left  [um [$core xMin]]
set core_right [um [$core xMax]]
set middle_x   [expr {($die_left + $die_right) / 2.0}]

# Side and span that each port must take
proc expected_pin_side {name} {
  global level south_pins centre_pins south_reach centre_span core_left core_right middle_x block dbu clock_port
  if {$level eq "wcb_part"} {
    if {$name eq $clock_port} {
      return [list top [expr {$middle_x - 1.0}] [expr {$middle_x + 1.0}]]
    }
    if {[string match $south_pins $name]} {
      return [list bottom [expr {$core_left + $south_reach}] [expr {$core_right - $south_reach}]]
    }
    if {[string match $centre_pins $name]} {
      return [list top [expr {$middle_x - $centre_span / 2.0}] [expr {$middle_x + $centre_span / 2.0}]]
    }
    return top
  }
  if {[regexp {^xb(\d+)_} $name -> index]} {
    set box [[$block findInst u_part$index] getBBox]
    return [list bottom [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}]]
  }
  if {[string match up_* $name]} {
    return top
  }
  if {$name eq $clock_port} {
    return [list top [expr {$middle_x - $centre_span / 2.0}] [expr {$middle_x + $centre_span / 2.0}]]
  }
  return left
}

proc pin_side {port} {
  global die
  set box [$port getBBox]
  if {[$box yMin] <= [$die yMin]} { return bottom }
  if {[$box yMax] >= [$die yMax]} { return top }
  if {[$box xMin] <= [$die xMin]} { return left }
  if {[$box xMax] >= [$die xMax]} { return right }
  return inside
}
set misplaced {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$port getName]
  set side [pin_side $port]
  set box  [$port getBBox]
  set x    [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set rule [expected_pin_side $name]
  lassign $rule want low high
  if {$side ne $want || ($low ne "" && ($x < $low || $x > $high))} {
    lappend misplaced "$name on $side at $x um (expected $rule)"
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] \
  "[llength [$block getBTerms]] ports, [llength $misplaced] misplaced [join [lrange $misplaced 0 2] {; }]"

# ---------------------------------------------------------------------------
# M6 bands
# ---------------------------------------------------------------------------
set band_layer_object [$tech findLayer $target(band_layer)]
# At the top the bands follow the partition row.
set band_base 0.0
set band_top  [um [$die yMax]]
foreach inst $macros {
  if {[[$inst getMaster] getName] in $block_masters} {
    set band_base [um [[$inst getBBox] yMin]]
    set band_top  [um [[$inst getBBox] yMax]]
  }
}
set bands {}
for {set y [expr {$band_base + $band_offset}]} {$y + $band_height <= $band_top + 1e-6} {set y [expr {$y + $band_pitch}]} {
  lappend bands [odb::Rect [$die xMin] [expr {round($y * $dbu)}] [$die xMax] [expr {round(($y + $band_height) * $dbu)}]]
}
set covered 0
foreach band $bands {
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $band_layer_object && [$box xMin] <= [$band xMin] &&
        [$box xMax] >= [$band xMax] && [$box yMin] <= [$band yMin] && [$box yMax] >= [$band yMax]} {
      incr covered
      break
    }
  }
}
set share [expr {$band_height / $band_pitch}]
verdict band_blockages [expr {$covered == [llength $bands] && [llength $bands] > 0 &&
                              abs($share - $target(band_share)) < 0.01 && $band_layer eq $target(band_layer)}] \
  "$covered of [llength $bands] bands blocked on $band_layer, [format %.3f $share] of the tracks"

set intruding 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $band_layer_object || ([$box isVia] && [$box getTechVia] ne "NULL" &&
          ([[$box getTechVia] getTopLayer] eq $band_layer_object || [[$box getTechVia] getBottomLayer] eq $band_layer_object))} {
        foreach band $bands {
          if {[overlaps $box $band]} {
            incr intruding
          }
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [wire_shapes $wire] {
      lassign $shape layer box
      if {$layer eq $band_layer_object} {
        foreach band $bands {
          if {[overlaps $box $band]} {
            incr intruding
          }
        }
      }
    }
  }
}
verdict band_metal [expr {$intruding == 0}] "$intruding shapes on $band_layer inside the bands"

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------
set signal_top [lindex [split $signal_layers -] 1]
verdict routing_setting [expr {[layer_number $signal_top] <= [layer_number $target($level,signal_top)]}] \
  "signals routed up to $signal_top (at most $target($level,signal_top))"
set high_pins {}
set supply_pins 0
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$port getSigType] in {POWER GROUND}} {
        if {$layer ne $target($level,supply_layer)} {
          lappend high_pins "[$port getName] on $layer"
        } else {
          incr supply_pins
        }
      } elseif {[layer_number $layer] > [layer_number $target($level,signal_top)]} {
        lappend high_pins "[$port getName] on $layer"
      }
    }
  }
}
verdict pin_layers [expr {[llength $high_pins] == 0 && $supply_pins > 0}] \
  "$supply_pins supply pin shapes on $target($level,supply_layer), [llength $high_pins] on other layers [join [lrange $high_pins 0 2] {; }]"
set high_wires 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && ![$net isSpecial]} {
    foreach shape [wire_shapes $wire] {
      if {[[lindex $shape 0] getRoutingLevel] > [layer_number $target($level,signal_top)]} {
        incr high_wires
      }
    }
  }
}
verdict signal_wires [expr {$high_wires == 0}] "$high_wires signal shapes above $target($level,signal_top)"

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
# A chain is traced from its scan input through buffers and inverters to the
# SI pin of each flop and on from its QN, until it reaches the scan output.
proc next_scan_flop {net} {
  set seen {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[lsearch -exact $seen $net] >= 0} {
      continue
    }
    lappend seen $net
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst   [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[[$pin getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return ""
}
proc reaches_port {net port} {
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[lsearch -exact $seen $net] >= 0} {
      continue
    }
    lappend seen $net
    if {[lsearch -exact [$net getBTerms] $port] >= 0} {
      return 1
    }
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal] && [regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[[$pin getInst] getMaster] getName]]} {
        foreach out [[$pin getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return 0
}

set scan_flops 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set lengths {}
set chain_faults {}
set on_chain 0
for {set chain 0} {$chain < $target($level,chains)} {incr chain} {
  set bit      [expr {$scan_first + $chain}]
  set in_port  [$block findBTerm "$scan_in_port\[$bit\]"]
  set out_port [$block findBTerm "$scan_out_port\[$bit\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL" || [$in_port getNet] eq "NULL"} {
    lappend chain_faults "chain $chain has no ports"
    continue
  }
  set net [$in_port getNet]
  set length 0
  set last ""
  while {[set flop [next_scan_flop $net]] ne ""} {
    incr length
    set last $flop
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL" || $length > $scan_flops} {
      break
    }
  }
  if {$last eq "" || $net eq "NULL" || ![reaches_port $net $out_port]} {
    lappend chain_faults "chain $chain breaks after $length flops"
  } else {
    foreach pattern $scan_exclude {
      if {[string match $pattern [$last getName]]} {
        lappend chain_faults "chain $chain ends on [$last getName]"
      }
    }
  }
  lappend lengths $length
  incr on_chain $length
}
set spread [expr {[llength $lengths] > 0 ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
verdict scan_chains [expr {[llength $chain_faults] == 0 && $on_chain == $scan_flops && $spread <= 1 &&
                           $scan_chains == $target($level,chains)}] \
  "$on_chain of $scan_flops scan flops on [llength $lengths] chains of [join $lengths {, }] [join $chain_faults {; }]"

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
if {$failures > 0} {
  puts "FLOORPLAN CHECK FAIL: $failures of the checks failed"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
exit 0
