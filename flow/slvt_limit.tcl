# ============================================================================
# slvt_limit.tcl : SLVT cells with slack handed back to LVT
# ============================================================================

# After a repair, the SLVT cells with the most setup slack go back to LVT
# until the share is down to slvt_aim, but none whose slack is under
# slvt_keep_slack. A swapped cell whose path then fails is turned back. Above
# slvt_limit more cells go back by slack alone, because the limit binds
# whatever the timing. Once the share is at the aim, later repairs of the
# session may not use SLVT.
proc slvt_slack {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc slvt_swap {cells from to} {
  foreach cell $cells {
    set master [get_property $cell ref_name]
    replace_cell $cell [regsub "_ASAP7_75t_$from\$" $master "_ASAP7_75t_$to"]
  }
}

lassign [slvt_census] logic_count slvt_names
set slvt_count [llength $slvt_names]
set allowed    [expr {int(floor($slvt_aim * $logic_count))}]
set ranked {}
foreach cell [get_cells -filter "ref_name =~ *_ASAP7_75t_SL" *] {
  lappend ranked [list [slvt_slack $cell] $cell]
}
set ranked [lsort -real -decreasing -index 0 $ranked]

# ---------------------------------------------------------------------------
# Swap by slack
# ---------------------------------------------------------------------------
set swapped {}
foreach entry $ranked {
  if {$slvt_count - [llength $swapped] <= $allowed || [lindex $entry 0] < $slvt_keep_slack} {
    break
  }
  lappend swapped [lindex $entry 1]
}
slvt_swap $swapped SL L

set returned {}
foreach cell $swapped {
  if {[slvt_slack $cell] < 0} {
    lappend returned $cell
  }
}
slvt_swap $returned L SL
set slvt_count [expr {$slvt_count - [llength $swapped] + [llength $returned]}]

# ---------------------------------------------------------------------------
# Hard limit
# ---------------------------------------------------------------------------
set ceiling [expr {int(floor($slvt_limit * $logic_count))}]
set forced {}
if {$slvt_count > $ceiling} {
  foreach entry $ranked {
    set cell [lindex $entry 1]
    if {$slvt_count - [llength $forced] <= $ceiling} {
      break
    }
    if {[lsearch -exact $swapped $cell] < 0 || [lsearch -exact $returned $cell] >= 0} {
      lappend forced $cell
    }
  }
  slvt_swap $forced SL L
  set slvt_count [expr {$slvt_count - [llength $forced]}]
}

if {$slvt_count >= $allowed} {
  set_dont_use *_ASAP7_75t_SL
}
puts [format "slvt: %d to LVT, %d back, %d forced, %d of %d cells SLVT (%.2f %%)" \
  [llength $swapped] [llength $returned] [llength $forced] $slvt_count $logic_count \
  [expr {100.0 * $slvt_count / $logic_count}]]
