# ============================================================================
# eco.tcl : timing repair on the routed, extracted layout
# ============================================================================

set corners {slow fast}
source flow/load.tcl
read_db $out_dir/final.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
source_layout_hook eco

lassign [slvt_census] logic_count slvt_names
if {[llength $slvt_names] >= floor($slvt_aim * $logic_count)} {
  set_dont_use *_ASAP7_75t_SL
}

# Each corner reads the extraction for itself, or fast-corner hold comes out
# a few picoseconds off.
foreach corner $corners {
  read_spef -corner $corner $out_dir/final.spef
}

# On a level that names them, some inputs are repaired against a later
# arrival than their budget, and paths between two clocks against a larger
# setup uncertainty, where sign-off's extraction reads their setup lower
# than this round does. The constraints are read again several times
# below, and each time the later arrival is set again.
proc tighten_inputs {} {
  global eco_inputs_max eco_setup_uncertainty clock_port
  if {[info exists eco_setup_uncertainty]} {
    foreach {from to uncertainty} $eco_setup_uncertainty {
      set_clock_uncertainty -setup $uncertainty -from [get_clocks $from] -to [get_clocks $to]
    }
  }
  if {![info exists eco_inputs_max]} {
    return
  }
  lassign $eco_inputs_max patterns arrival
  foreach clock [all_clocks] {
    if {[get_name [get_property $clock sources]] eq $clock_port} {
      set_input_delay {*}[at_mean_arrival [get_name $clock]] -max $arrival [get_ports $patterns]
    }
  }
}
tighten_inputs

# ---------------------------------------------------------------------------
# Cells and nets as routed
# ---------------------------------------------------------------------------
remove_fillers
set block [ord::get_db_block]
set routed_cells {}
foreach inst [$block getInsts] {
  dict set routed_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set routed_nets {}
foreach net [$block getNets] {
  dict set routed_nets [$net getName] [llength [$net getITerms]]
}

# ---------------------------------------------------------------------------
# Setup and hold repair
# ---------------------------------------------------------------------------
# Sign-off extracts again with its own tool and reads hold a few picoseconds
# worse in flat timing, so both margins are kept at or above the stages' own.
# A hold margin of 10 ps left the partition 4.3 ps short of setup behind the
# extra hold buffers, and 6 ps ended at +1.5 ps setup and +7.5 ps hold
# (trials on run 42's routed partition).
set eco_setup_margin 10
set eco_hold_margin  6
global_route -start_incremental

# A level with hardened blocks balances their clock pins once more, now on
# the extraction: the estimates of the earlier stages left them up to 90 ps
# late, which cost the flush beats their setup and the crossbar inputs hold
# buffers.
if {[file exists flow/balance_$level.tcl]} {
  set balance_parasitics {}
  source flow/balance_$level.tcl
}

# ---------------------------------------------------------------------------
# Scan enable nets
# ---------------------------------------------------------------------------
# The scan enable trees are held constant in every mode but shift, so their
# wires are estimated by the earlier repairs, and some extract longer. While
# the timer still reads the extraction, the loads of a net whose slew passes
# the aim that lie far from its driver get a buffer of their own at their
# centre, one for each side of the driver, and a weaker driver is made an x8.
unset_case_analysis [get_ports scan_en]
set slew_aim     280
set split_reach  20
set split_buffer BUFx4_ASAP7_75t_L
proc cell_centre {pin} {
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  set box  [$inst getBBox]
  set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set split_nets {}
foreach pin [get_pins */SE] {
  set net [get_nets -of_objects $pin]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[dict exists $split_nets [get_full_name $net]] || [llength $driver] != 1} {
    continue
  }
  set worst 0
  foreach load $loads {
    set worst [expr {max($worst, [get_property $load slew_max])}]
  }
  dict set split_nets [get_full_name $net] [list $worst $driver $loads]
}
set split 0
set strengthened 0
dict for {name entry} $split_nets {
  lassign $entry worst driver loads
  if {$worst <= $slew_aim} {
    continue
  }
  set cell   [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  if {[regexp {^(BUF|INV)x([0-9]+)[a-z]*_(ASAP7_75t_\w+)$} $master -> kind drive suffix] && $drive < 8} {
    replace_cell $cell ${kind}x8_$suffix
    incr strengthened
  }
  lassign [cell_centre $driver] driver_x driver_y
  set sides {}
  foreach load $loads {
    lassign [cell_centre $load] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $split_reach} {
      continue
    }
    if {abs($x - $driver_x) > abs($y - $driver_y)} {
      set side [expr {$x > $driver_x ? "east" : "west"}]
    } else {
      set side [expr {$y > $driver_y ? "north" : "south"}]
    }
    dict lappend sides $side [list $load $x $y]
  }
  dict for {side group} $sides {
    if {[llength $group] < 2} {
      continue
    }
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach item $group {
      lassign $item load x y
      lappend pins $load
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $group]
    insert_buffer -buffer_cell $split_buffer -load_pins $pins \
      -location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] \
      -buffer_name eco_scan -net_name eco_scan
    incr split
  }
}
puts "eco: $split scan enable buffers for far loads, $strengthened drivers made x8"
set_case_analysis 0 [get_ports scan_en]

# Hold buffers that the earlier stages put in on estimated wires can stand
# on paths that the extraction finds short of setup (run 71: three on a
# flush beat into the FIFO, 115 ps at the slow corner, with 76 ps of hold to
# spare at the fast one). On a level that asks for it, one such buffer on
# each path comes out, the slowest whose delay at the fast corner leaves the
# worst hold through it, in functional mode and in the level's test
# constraints, at least the level's figure.
proc path_pin_arrival {path pin} {
  foreach point [get_property $path points] {
    if {[get_full_name [get_property $point pin]] eq $pin} {
      return [get_property $point arrival]
    }
  }
  return ""
}
proc hold_through {name} {
  set paths [find_timing_paths -path_delay min -through [get_pins $name/Y] -group_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  set path  [lindex $paths 0]
  set start [path_pin_arrival $path [get_full_name [get_pins $name/A]]]
  set end   [path_pin_arrival $path [get_full_name [get_pins $name/Y]]]
  if {$start eq "" || $end eq ""} {
    return ""
  }
  list [get_property $path slack] [expr {$end - $start}]
}
proc trim_hold_buffers {} {
  global eco_setup_margin eco_trim_hold_keep eco_trim_test_constraints sdc_file
  set short_paths {}
  set candidates  {}
  foreach path [find_timing_paths -path_delay max -slack_max $eco_setup_margin -group_path_count 5000 -endpoint_path_count 1] {
    set buffers {}
    foreach point [get_property $path points] {
      set pin  [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq "" || [get_property $pin direction] ne "output"} {
        continue
      }
      if {[string match hold* [get_name $cell]] && [string match BUF* [get_property $cell ref_name]]} {
        lappend buffers [get_full_name $cell]
      }
    }
    if {[llength $buffers]} {
      lappend short_paths $buffers
      lappend candidates {*}$buffers
    }
  }
  set candidates [lsort -unique $candidates]
  set room {}
  foreach name $candidates {
    set found [hold_through $name]
    if {$found ne ""} {
      lassign $found slack delay
      dict set room $name [list [expr {$slack - $delay}] $delay]
    }
  }
  foreach test_sdc $eco_trim_test_constraints {
    delete_clock -all
    read_sdc $test_sdc
    set_propagated_clock [all_clocks]
    foreach name [dict keys $room] {
      set found [hold_through $name]
      lassign [dict get $room $name] left delay
      if {$found eq ""} {
        set left -1e9
      } else {
        set left [expr {min($left, [lindex $found 0] - $delay)}]
      }
      dict set room $name [list $left $delay]
    }
  }
  delete_clock -all
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  tighten_inputs
  set_case_analysis 0 [get_ports scan_en]
  set trimmed {}
  foreach buffers $short_paths {
    set done 0
    foreach name $buffers {
      if {$name in $trimmed} {
        set done 1
      }
    }
    if {$done} {
      continue
    }
    set pick  ""
    set worth 0
    foreach name $buffers {
      if {![dict exists $room $name]} {
        continue
      }
      lassign [dict get $room $name] left delay
      if {$left >= $eco_trim_hold_keep && $delay > $worth} {
        set pick  $name
        set worth $delay
      }
    }
    if {$pick ne ""} {
      lappend trimmed $pick
    }
  }
  if {[llength $trimmed]} {
    remove_buffers {*}$trimmed
  }
  puts "eco: [llength $trimmed] of [llength $candidates] hold buffers on paths short of setup taken out"
}
if {[info exists eco_trim_hold_keep]} {
  trim_hold_buffers
}

repair_timing -setup -setup_margin $eco_setup_margin

# On a level that asks for it, every input may change right at the mean
# clock arrival while hold is repaired, as in shift and capture, 20 ps
# earlier than in functional mode, or at the level's own offsets from it. The functional setup stays in view, so
# this pads the inputs only as far as setup allows. The functional
# constraints are read again for the reports.
if {[info exists eco_test_inputs_at_mean] && $eco_test_inputs_at_mean} {
  set test_inputs [all_inputs]
  foreach clock [all_clocks] {
    set test_inputs [delete_from_list $test_inputs [get_property $clock sources]]
  }
  foreach port [get_ports {test_mode scan_en}] {
    set test_inputs [delete_from_list $test_inputs $port]
  }
  set test_min 0
  if {[info exists eco_test_input_min]} {
    set test_min $eco_test_input_min
  }
  foreach clock [all_clocks] {
    if {[get_name [get_property $clock sources]] eq $clock_port} {
      set reference [at_mean_arrival [get_name $clock]]
      set_input_delay {*}$reference -min $test_min $test_inputs
      if {[info exists eco_test_inputs_later]} {
        lassign $eco_test_inputs_later patterns later
        set_input_delay {*}$reference -min $later [get_ports $patterns]
      }
    }
  }
}
set hold_buffer BUFx2_ASAP7_75t_L
repair_timing -hold -hold_margin $eco_hold_margin

# The asynchronous inputs have no hold check in functional mode, but in test
# mode the tester drives them as data, and the first synchronizer stages that
# they reach missed hold there by up to 64 ps (run 26). On a level that names
# these inputs, each such stage gets a chain of hold buffers in front of its
# data pin.
if {[info exists eco_test_data_ports]} {
  set first_stages {}
  foreach pin [get_fanout -from [get_ports $eco_test_data_ports] -endpoints_only] {
    set cell [get_cells -of_objects $pin]
    if {[string match $eco_test_data_stages [get_full_name $cell]] && [string match */D [get_full_name $pin]]} {
      lappend first_stages [get_full_name $pin]
    }
  }
  foreach name [lsort -unique $first_stages] {
    for {set i 0} {$i < $eco_test_data_buffers} {incr i} {
      insert_buffer -buffer_cell $hold_buffer -load_pins [get_pins $name] \
        -buffer_name eco_test_hold -net_name eco_test_hold
    }
  }
  puts "eco: [llength [lsort -unique $first_stages]] first synchronizer stages got $eco_test_data_buffers hold buffers"
}

# On a level that names its test constraints, hold is repaired in each test
# mode's own constraints, with its own input budgets and test clock, and the
# functional constraints come back for the rest of the round.
if {[info exists eco_test_constraints]} {
  foreach test_sdc $eco_test_constraints {
    delete_clock -all
    read_sdc $test_sdc
    set_propagated_clock [all_clocks]
    repair_timing -hold -hold_margin $eco_hold_margin
  }
  puts "eco: hold repaired in [llength $eco_test_constraints] test modes"
  delete_clock -all
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  tighten_inputs

  # The test modes' hold repair sizes cells on functional paths too (run 36:
  # -26.5 ps into the line match's clock-gate enables), so setup is repaired
  # again, keeping the hold buffers.
  repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
}

# Hold repair can leave a few ends short, and each of those gets a buffer of
# its own in front of its pin.
set short_ends {}
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
  set pin [get_full_name [get_property $path endpoint]]
  if {[string first / $pin] >= 0} {
    lappend short_ends $pin
  }
}
foreach pin [lsort -unique $short_ends] {
  insert_buffer -buffer_cell $hold_buffer -load_pins [get_pins $pin] -buffer_name eco_hold -net_name eco_hold
}
puts "eco: [llength [lsort -unique $short_ends]] ends buffered after hold repair"

# On a level that asks for it, setup is repaired once more, since the hold
# buffers lengthen paths that the first round had just met, and hold once
# more after that. The setup repair keeps every buffer, because it no longer
# sees the hold of the test modes.
if {[info exists eco_second_round] && $eco_second_round} {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
  repair_timing -hold -hold_margin $eco_hold_margin
}

# The repairs leave some paths near their setup limit behind hold buffers
# that the first trim did not see (run 75: two on a flush beat into the
# FIFO, 6.5 ps short at sign-off with 46 ps of hold in shift), so the trim
# runs once more.
if {[info exists eco_trim_hold_keep]} {
  trim_hold_buffers
}

# Case analysis holds scan_en and test_mode constant, and the timer then
# gives their trees no slew, although sign-off holds them to the slew limit.
# The constants are lifted while the design is repaired.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set eco_slew_margin 10
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin

# The buffer or inverter that still drives scan enable pins whose estimated
# slew passes the aim is made an x8.
set strengthened 0
set seen_nets {}
foreach pin [get_pins */SE] {
  set net [get_nets -of_objects $pin]
  if {[dict exists $seen_nets [get_full_name $net]]} {
    continue
  }
  dict set seen_nets [get_full_name $net] 1
  set worst 0
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $load slew_max])}]
  }
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {$worst <= $slew_aim || [llength $driver] != 1} {
    continue
  }
  set cell   [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  if {[regexp {^(BUF|INV)x([0-9]+)[a-z]*_(ASAP7_75t_\w+)$} $master -> kind drive suffix] && $drive < 8} {
    replace_cell $cell ${kind}x8_$suffix
    incr strengthened
  }
}
puts "eco: $strengthened drivers of scan enable pins made x8"
read_sdc $sdc_file
set_propagated_clock [all_clocks]
tighten_inputs

# Repair, and the slew repair above, leave some weak buffers on long wires
# that the repair prices too high to change (run 30: BUFx2 with 100 to 124 ps
# of slew on flush beats into the upward port; run 77: a BUFx4f with 72 ps
# on the long wire from pm_sleep_req, 0.3 ps short at sign-off). On a level
# that asks for it, each BUFx2, BUFx3 or BUFx4f on a path within the setup
# margin, or the level's own margin for this, whose output slew passes the
# aim becomes a BUFx6f. The nets that this round made have no
# extraction, so their wires are estimated from the placement first, and the
# extraction is read again for the rest.
if {[info exists eco_weak_buffer_slew]} {
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner $out_dir/final.spef
  }
  set upsized {}
  set weak_margin $eco_setup_margin
  if {[info exists eco_weak_buffer_margin]} {
    set weak_margin $eco_weak_buffer_margin
  }
  foreach path [find_timing_paths -path_delay max -slack_max $weak_margin -group_path_count 2000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {![regexp {^BUFx([23]f?|4f)_ASAP7_75t_(R|L)$} [get_property $cell ref_name] -> drive vt]} {
        continue
      }
      if {[get_property $pin slew_max] < $eco_weak_buffer_slew || \
          [lsearch -exact $upsized [get_full_name $cell]] >= 0} {
        continue
      }
      if {![catch {replace_cell $cell BUFx6f_ASAP7_75t_$vt}]} {
        lappend upsized [get_full_name $cell]
      }
    }
  }
  puts "eco: [llength $upsized] weak buffers on late paths made BUFx6f"
}

# In shift the scan data input of a register is timed from the register
# before it in the chain, and where the two hang on different test clock
# branches hold can miss (run 45: -30.0 ps from u_regs.aw_addr_q[6] to
# u_mbist.fail_seen[1]/SI at the fast corner). Those inputs are used in
# shift alone, so on a level that names its shift constraints, each SI pin
# that misses hold there gets hold buffers of its own, one for each 8 ps of
# the miss and one more.
if {[info exists eco_scan_hold_constraints]} {
  delete_clock -all
  read_sdc $eco_scan_hold_constraints
  set_propagated_clock [all_clocks]
  set scan_ends {}
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 5000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[string match */SI [get_full_name $pin]]} {
      dict set scan_ends [get_full_name $pin] [get_property $path slack]
    }
  }
  dict for {name slack} $scan_ends {
    set count [expr {int(ceil(-$slack / 8.0)) + 1}]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $hold_buffer -load_pins [get_pins $name] \
        -buffer_name eco_scan_hold -net_name eco_scan_hold
    }
  }
  puts "eco: [dict size $scan_ends] scan inputs given hold buffers in shift"
  delete_clock -all
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  tighten_inputs
}

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------
# Repair can leave logic on an input port's net beside the buffer that it
# made there, although the net was marked dont_touch at placement. On a
# level that asks for it, such a data input gets a buffer of its own in
# front of all its loads.
set data_inputs {}
if {[info exists eco_port_buffers] && $eco_port_buffers} {
  set data_inputs [all_inputs]
  foreach clock [all_clocks] {
    set data_inputs [delete_from_list $data_inputs [get_property $clock sources]]
  }
}
foreach port $data_inputs {
  set loads [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]
  set logic 0
  foreach load $loads {
    if {![string match BUF* [get_property [get_cells -of_objects $load] ref_name]]} {
      set logic 1
    }
  }
  if {$logic} {
    insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects $port] \
      -buffer_name eco_port -net_name eco_port
    puts "eco: buffer added at input [get_name $port]"
  }
}

# ---------------------------------------------------------------------------
# Legalization of the changed cells
# ---------------------------------------------------------------------------
# Unchanged cells are locked, so only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed_cells $name] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[dict get $routed_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ---------------------------------------------------------------------------
# Wires of the touched nets
# ---------------------------------------------------------------------------
# A net is touched when its pins changed or one of its cells is new, resized
# or moved. Its old wires go, and the router draws it again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed_cells $name] && \
      [dict get $routed_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $routed_nets $name] || [dict get $routed_nets $name] != [llength [$net getITerms]]} {
    dict set touched $name $net
  }
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [dict size $touched] nets touched, [llength $locked] cells locked, $destroyed wires removed"
global_route -end_incremental -allow_congestion

# ---------------------------------------------------------------------------
# Detailed routing and fill
# ---------------------------------------------------------------------------
set bottom [lindex [split $signal_layers -] 0]
set top    [lindex [split $signal_layers -] 1]
detailed_route -output_drc $out_dir/eco_drc.rpt -bottom_routing_layer $bottom \
  -top_routing_layer $top -droute_end_iter $route_end_iteration

source flow/slvt_limit.tcl
filler_placement $fill_cells
global_connect
check_placement

# A level whose supply straps change once the routing is done names them in
# a grid script of its own.
if {[file exists flow/grid_band_$level.tcl]} {
  source flow/grid_band_$level.tcl
}

# ---------------------------------------------------------------------------
# Outputs and reports
# ---------------------------------------------------------------------------
write_db      $out_dir/eco.odb
write_def     $out_dir/eco.def
write_verilog $out_dir/eco.v

# The timer sees the extraction only once it is read back from SPEF. The
# report times the level's own constraints, without the round's targets.
delete_clock -all
read_sdc $sdc_file
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/eco.spef
foreach corner $corners {
  read_spef -corner $corner $out_dir/eco.spef
}
set report $out_dir/eco.rpt
source flow/report.tcl
