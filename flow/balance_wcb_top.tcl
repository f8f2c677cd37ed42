# ============================================================================
# balance_wcb_top.tcl : partition clock pins against the core registers
# ============================================================================

# The registers inside a partition are clocked at its pin's arrival plus the
# partition's own mean insertion delay, which its slow timing view session
# writes beside the view. Buffers in front of each pin bring the partition's
# registers to the mean arrival at the top's core registers, and at least to
# the latest pin, so that the crossbar inputs and the flush beats of every
# partition see the clock that their budgets assume. Each buffer is measured
# as it goes in, and all are kept from later repair. The stage that sources
# this names its parasitics in balance_parasitics.
proc pin_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if {![regexp {\^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> early late]} {
    error "clock: no arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

set part_insertion [string trim [read [open $part_insertion_file]]]
estimate_parasitics {*}$balance_parasitics
set pin_arrivals {}
foreach name $partitions {
  lappend pin_arrivals [pin_arrival [get_pins $name/$part_clock_pin]]
}
set core_mean [mean_clock_arrival clk_core slow]
set target [tcl::mathfunc::max {*}$pin_arrivals [expr {$core_mean - $part_insertion}]]
puts [format "clock: core registers at %.1f ps, partition insertion %.1f ps, pins aimed at %.1f ps" \
  $core_mean $part_insertion $target]

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach name $partitions before $pin_arrivals {
  set pin      [get_pins $name/$part_clock_pin]
  set pin_term [[[ord::get_db_block] findInst $name] findITerm $part_clock_pin]
  lassign [$pin_term getAvgXY] found pin_x pin_y
  set location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu) + 1.0}]]
  set arrival  $before
  set step     $pad_step
  set count    0
  while {$count < $pad_limit && $arrival + $step / 2 < $target} {
    set pad [insert_buffer -buffer_cell $pad_buffer -load_pins $pin -location $location \
      -buffer_name clk_part_pad -net_name clk_part_pad]
    set_dont_touch $pad
    incr count
    estimate_parasitics {*}$balance_parasitics
    set now  [pin_arrival $pin]
    set step [expr {$now - $arrival}]
    set arrival $now
  }
  puts [format "clock: %s pin %.1f ps before, %.1f after %d buffers" $name $before $arrival $count]
}
