# ============================================================================
# route_check.tcl : unrouted and partly routed signal nets of a routed layout
# ============================================================================
# LEVEL, STAGE, LAYOUT (the stage's database) and PENDING (the pending list)
# name the input; EDIT, if set, is a script that changes the layout first,
# as the failing cases do.
#
# A signal net with two or more pins is unrouted when it has no wire, and
# open when its wire does not join all of its pins: the wire's segments and
# via landings, widened by half the layer's wire width, and the pins' shapes
# are joined where they touch on one layer. Each count must be zero, or no
# more than the figure of its row in the pending list (keys
# flow-LEVEL-STAGE-unrouted and flow-LEVEL-STAGE-open, figure "N nets"). A
# listed row whose count is zero fails, so that a met row is taken out. The
# router's own design_is_routed must agree with the two counts.

set level   $::env(LEVEL)
set stage   $::env(STAGE)
set layout  $::env(LAYOUT)
set pending $::env(PENDING)

set failures 0
proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "pass $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# ---------------------------------------------------------------------------
# Pending rows
# ---------------------------------------------------------------------------
if {![file exists $pending]} {
  puts "FAIL route check: no pending list $pending"
  exit 1
}
set rows [dict create]
set handle [open $pending]
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  regexp {^(\S+)\s*(.*)$} $line -> key rest
  dict set rows $key $rest
}
close $handle

# A count passes at zero with no row, or at no more than its row's figure
proc gate {key count names} {
  global rows pending
  set detail "$count nets"
  if {$count > 0} {
    append detail " ([join [lrange $names 0 9] {, }][expr {$count > 10 ? ", ..." : ""}])"
  }
  if {![dict exists $rows $key]} {
    verdict $key [expr {$count == 0}] "$detail, not listed in $pending"
    return
  }
  if {![regexp {^([0-9]+) nets\M} [dict get $rows $key] -> figure]} {
    verdict $key 0 "its row in $pending does not start with a count of nets"
  } elseif {$count == 0} {
    verdict $key 0 "none, and $pending still lists $figure"
  } elseif {$count > $figure} {
    verdict $key 0 "$detail, more than the $figure listed in $pending"
  } else {
    puts "open $key: $detail, listed in $pending at $figure"
  }
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
if {![file exists $layout]} {
  puts "FAIL route check: no layout $layout"
  exit 1
}
read_db $layout
if {[info exists ::env(EDIT)]} {
  source $::env(EDIT)
}
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Connectivity of one net
# ---------------------------------------------------------------------------
proc find_root {i} {
  upvar parent parent
  while {$parent($i) != $i} {
    set parent($i) $parent($parent($i))
    set i $parent($i)
  }
  return $i
}
proc join_groups {a b} {
  upvar parent parent
  set root_a [find_root $a]
  set root_b [find_root $b]
  if {$root_a != $root_b} {
    set parent($root_a) $root_b
  }
}
proc half_width {layer} {
  global half
  set name [$layer getName]
  if {![info exists half($name)]} {
    set half($name) [expr {[$layer getWidth] / 2}]
  }
  return $half($name)
}
proc square {layer x y group} {
  set h [half_width $layer]
  return [list [$layer getName] [expr {$x - $h}] [expr {$y - $h}] [expr {$x + $h}] [expr {$y + $h}] $group]
}

# Number of separate groups among the net's pins: 1 when the wire joins them
proc pin_groups {net} {
  set shapes {}
  set pins   {}
  set next   0
  array set parent {}
  foreach pin [$net getITerms] {
    set transform [[$pin getInst] getTransform]
    set group $next
    set parent($group) $group
    incr next
    lappend pins $group
    foreach mpin [[$pin getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} {
          continue
        }
        set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        $transform apply $rect
        lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $group]
      }
    }
  }
  foreach port [$net getBTerms] {
    set group $next
    set parent($group) $group
    incr next
    lappend pins $group
    foreach bpin [$port getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
      }
    }
  }

  # Each path of the wire starts a group of its own, and its segments and
  # vias belong to it.
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set last  ""
  set group -1
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
      set group $next
      set parent($group) $group
      incr next
      set last ""
    } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      set layer [$decoder getLayer]
      if {$last eq ""} {
        lappend shapes [square $layer $x $y $group]
      } else {
        lassign $last x0 y0
        set h [half_width $layer]
        lappend shapes [list [$layer getName] [expr {min($x0, $x) - $h}] [expr {min($y0, $y) - $h}] \
                          [expr {max($x0, $x) + $h}] [expr {max($y0, $y) + $h}] $group]
      }
      set last [list $x $y]
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA || $op == $::odb::dbWireDecoder_VIA} {
      set via [expr {$op == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      if {$last ne ""} {
        lassign $last x y
        foreach layer [list [$via getTopLayer] [$via getBottomLayer]] {
          lappend shapes [square $layer $x $y $group]
        }
      }
    }
  }

  # Shapes of one layer that touch join their groups
  set by_layer [dict create]
  foreach shape $shapes {
    dict lappend by_layer [lindex $shape 0] $shape
  }
  dict for {layer list} $by_layer {
    set list  [lsort -integer -index 1 $list]
    set count [llength $list]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $list $i] - ax0 ay0 ax1 ay1 a
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $list $j] - bx0 by0 bx1 by1 b
        if {$bx0 > $ax1} {
          break
        }
        if {$by0 <= $ay1 && $ay0 <= $by1} {
          join_groups $a $b
        }
      }
    }
  }
  set roots [dict create]
  foreach pin $pins {
    dict set roots [find_root $pin] 1
  }
  return [dict size $roots]
}

# ---------------------------------------------------------------------------
# Nets
# ---------------------------------------------------------------------------
set checked  0
set unrouted {}
set open     {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  incr checked
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  } elseif {[pin_groups $net] > 1} {
    lappend open [$net getName]
  }
}
puts "route check: $level $stage, $checked signal nets with two or more pins"
if {$checked == 0} {
  verdict "flow-$level-$stage-nets" 0 "no signal net found in $layout"
}
gate "flow-$level-$stage-unrouted" [llength $unrouted] $unrouted
gate "flow-$level-$stage-open" [llength $open] $open

# The router's own view of the same layout must agree
set routed [design_is_routed]
set expected [expr {[llength $unrouted] + [llength $open] == 0}]
verdict "flow-$level-$stage-agree" [expr {$routed == $expected}] \
  "design_is_routed gives $routed, this check [expr {$expected ? {no} : {some}}] unrouted or open net"

if {$failures > 0} {
  puts "ROUTE CHECK FAIL: $level $stage, $failures of the checks failed"
  exit 1
}
puts "ROUTE CHECK PASS: $level $stage"
exit 0
