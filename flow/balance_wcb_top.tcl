# ============================================================================
# balance_wcb_top.tcl : partition clock pins against the core registers
# ============================================================================

# The registers inside a partition are clocked at its pin's arrival plus the
# partition's own mean insertion delay, which its slow timing view session
# writes beside the view. Buffers in front of each pin bring the partition's
# registers to the mean arrival at the top's core registers, so that the
# crossbar inputs and the flush beats of every partition see the clock that
# their budgets assume. A pin that arrives late loses buffers from its own
# chain, and one that arrives early gains them. Each new buffer is kept from
# later repair.
#
# The stage that sources this names its parasitics in balance_parasitics:
# -placement or -global_routing estimates the wires again after each change,
# and an empty value keeps the extraction that the stage has read. On the
# extraction a changed net has no wires in the timer, so the count of buffers
# to take out or put in follows from the delay that each buffer of the chain
# adds as extracted.
proc pin_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if {![regexp {\^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> early late]} {
    error "clock: no arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc driver_inst {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return NULL
}

# Each partition's clock pin is driven by its test mux, whose functional
# input carries the chain.
proc test_mux {name} {
  global partitions part_test_mux
  set index [lsearch $partitions $name]
  set inst  [[ord::get_db_block] findInst [format $part_test_mux $index]]
  if {$inst eq "NULL"} {
    error "clock: no test mux for $name"
  }
  return $inst
}

# The database gives the name with its brackets escaped, as the timer takes it.
proc sta_pin {inst term} {
  get_pins [$inst getName]/$term
}

# Buffers of the chain in front of a partition's test mux, nearest first.
proc pad_chain {name} {
  set net   [[[test_mux $name] findITerm A1] getNet]
  set chain {}
  while {$net ne "NULL"} {
    set driver [driver_inst $net]
    if {$driver eq "NULL" || ![string match clk_part_pad* [$driver getName]]} {
      break
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

proc estimate_again {} {
  global balance_parasitics
  if {$balance_parasitics ne ""} {
    estimate_parasitics {*}$balance_parasitics
  }
}

set part_insertion [string trim [read [open $part_insertion_file]]]
estimate_again
set core_mean [mean_clock_arrival clk_core slow]
set target    [expr {$core_mean - $part_insertion}]
puts [format "clock: core registers at %.1f ps, partition insertion %.1f ps, pins aimed at %.1f ps" \
  $core_mean $part_insertion $target]

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
# In test mode the mux's other input takes the clock ahead of the pads
# nearest the mux, test_skip of them, so that the partition is clocked that
# much earlier than in functional mode.
proc tap_test_clock {name} {
  global test_skip
  set mux   [test_mux $name]
  set chain [pad_chain $name]
  set skip  [expr {min($test_skip, [llength $chain])}]
  if {$skip == 0} {
    set net [[$mux findITerm A1] getNet]
  } else {
    set net [[[lindex $chain [expr {$skip - 1}]] findITerm A] getNet]
  }
  set test_input [$mux findITerm B1]
  if {[$test_input getNet] ne $net} {
    $test_input disconnect
    $test_input connect $net
  }
  return $skip
}

foreach name $partitions {
  set pin    [get_pins $name/$part_clock_pin]
  set mux    [test_mux $name]
  set input  [sta_pin $mux A1]
  set before [pin_arrival $pin]
  set chain  [pad_chain $name]
  set step   $pad_step
  if {[llength $chain]} {
    set first [pin_arrival [get_pins [[lindex $chain end] getName]/A]]
    set step  [expr {max(([pin_arrival $input] - $first) / [llength $chain], 1.0)}]
  }

  # Late pins: the buffers nearest the pin go. Taking one out gains a little
  # more than its share of the chain (run 25: 24 ps more for two), so only
  # whole steps go.
  set removed {}
  if {$before - $target >= $step && [llength $chain]} {
    set count [expr {min([llength $chain], int(floor(($before - $target) / $step)))}]
    foreach inst [lrange $chain 0 [expr {$count - 1}]] {
      set cell [get_cells [$inst getName]]
      unset_dont_touch $cell
      lappend removed [$inst getName]
    }
    if {[llength $removed]} {
      remove_buffers {*}$removed
    }
    estimate_again
  }

  # Early pins: buffers go in just above the pin, each measured where the
  # stage estimates its wires.
  set added 0
  set arrival [expr {[llength $removed] ? [pin_arrival $pin] : $before}]
  if {$balance_parasitics eq "" && [llength $removed] == 0} {
    set missing [expr {int(round(($target - $before) / $step))}]
  } else {
    set missing $pad_limit
  }
  set pin_term [[[ord::get_db_block] findInst $name] findITerm $part_clock_pin]
  lassign [$pin_term getAvgXY] found pin_x pin_y
  set location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu) + 1.0}]]
  while {[llength $removed] == 0 && $added < $missing && $added < $pad_limit && \
         $arrival + $step / 2 < $target} {
    set pad [insert_buffer -buffer_cell $pad_buffer -load_pins $input -location $location \
      -buffer_name clk_part_pad -net_name clk_part_pad]
    set_dont_touch $pad
    incr added
    if {$balance_parasitics ne ""} {
      estimate_again
      set now  [pin_arrival $pin]
      set step [expr {max($now - $arrival, 1.0)}]
      set arrival $now
    } else {
      set arrival [expr {$arrival + $step}]
    }
  }
  set skipped [tap_test_clock $name]
  puts [format "clock: %s pin %.1f ps before, %d buffers of %.1f ps taken out, %d put in, %.1f ps after, %d skipped in test mode" \
    $name $before [llength $removed] $step $added $arrival $skipped]
}

# ---------------------------------------------------------------------------
# Port stage registers
# ---------------------------------------------------------------------------
# The ready clamp's stage and the port's reset synchronizer, which the
# placement stage moves to the south strip under each ready pin, get a leaf
# of their own there, and were clocked 50 to 75 ps before the mean (run 49:
# 8 of 373 port registers beyond the 33 ps that the clock check allows).
# A chain of buffers in front of their clock pins, one a port, brings them
# to the mean, and is kept from later repair as the partition pins' chains.
proc stage_clock_pins {index} {
  global port_stage_cells
  set pins {}
  foreach pattern $port_stage_cells {
    foreach cell [get_cells [string map [list %d $index] $pattern]] {
      lappend pins [get_pins -of_objects $cell -filter "name == CLK"]
    }
  }
  if {![llength $pins]} {
    error "clock: no port stage registers for port $index"
  }
  return $pins
}

proc mean_pin_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [pin_arrival $pin]}]
  }
  expr {$sum / [llength $pins]}
}

# Buffers of the chain in front of a port's stage registers, nearest first.
proc stage_chain {pin} {
  set block [ord::get_db_block]
  set name  [get_full_name $pin]
  set slash [string last / $name]
  set net   [[[$block findInst [string range $name 0 [expr {$slash - 1}]]] \
    findITerm [string range $name [expr {$slash + 1}] end]] getNet]
  set chain {}
  while {$net ne "NULL"} {
    set driver [driver_inst $net]
    if {$driver eq "NULL" || ![string match port_clk_pad* [$driver getName]]} {
      break
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

# The registers of a port may hang on different leaves, so each group on
# one clock net gets its own chain.
proc net_groups {pins} {
  set groups [dict create]
  foreach pin $pins {
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
  }
  dict values $groups
}

foreach index [lsearch -all $partitions *] {
  foreach pins [net_groups [stage_clock_pins $index]] {
    set before  [mean_pin_arrival $pins]
    set chain   [stage_chain [lindex $pins 0]]
    set step    $pad_step
    if {[llength $chain]} {
      set first [pin_arrival [get_pins [[lindex $chain end] getName]/A]]
      set step  [expr {max(($before - $first) / [llength $chain], 1.0)}]
    }
    set removed {}
    if {$before - $core_mean >= $step && [llength $chain]} {
      set count [expr {min([llength $chain], int(floor(($before - $core_mean) / $step)))}]
      foreach inst [lrange $chain 0 [expr {$count - 1}]] {
        unset_dont_touch [get_cells [$inst getName]]
        lappend removed [$inst getName]
      }
      if {[llength $removed]} {
        remove_buffers {*}$removed
      }
      estimate_again
    }
    set added 0
    set arrival [expr {[llength $removed] ? [mean_pin_arrival $pins] : $before}]
    if {$balance_parasitics eq "" && [llength $removed] == 0} {
      set missing [expr {int(round(($core_mean - $before) / $step))}]
    } else {
      set missing $pad_limit
    }
    while {[llength $removed] == 0 && $added < $missing && $added < $pad_limit && \
           $arrival + $step / 2 < $core_mean} {
      set pad [insert_buffer -buffer_cell $pad_buffer -load_pins $pins \
        -buffer_name port_clk_pad -net_name port_clk_pad]
      set_dont_touch $pad
      incr added
      if {$balance_parasitics ne ""} {
        estimate_again
        set now  [mean_pin_arrival $pins]
        set step [expr {max($now - $arrival, 1.0)}]
        set arrival $now
      } else {
        set arrival [expr {$arrival + $step}]
      }
    }
    puts [format "clock: port %d, %d stage registers %.1f ps before, %d buffers of %.1f ps taken out, %d put in, %.1f ps after, mean %.1f ps" \
      $index [llength $pins] $before [llength $removed] $step $added $arrival $core_mean]
  }
}

# ---------------------------------------------------------------------------
# Clock layers for the added clock nets
# ---------------------------------------------------------------------------
# The router keeps the clock layers for nets marked as clocks. The scan_clk
# trunk and the delay chains are made by insert_buffer as signal nets, and
# were routed mostly on M2 (run 48: 70 um of M2 on each trunk stage, 40 to
# 50 ps a stage at the slow corner). Marked as clocks, they take the clock
# layers and are estimated with the clock wires' resistance.
set marked 0
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {$name eq $test_clock_port || [string match scan_clk_trunk* $name] || \
      [string match scan_clk_pad* $name] || [string match clk_axi_pad* $name] || \
      [string match clk_part_pad* $name] || [string match port_clk_pad* $name]} {
    if {[$net getSigType] ne "CLOCK"} {
      $net setSigType CLOCK
      incr marked
    }
  }
}
puts "clock: $marked added clock nets marked for the clock layers"
