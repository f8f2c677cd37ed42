# ============================================================================
# tree_wcb_top.tcl : delays on the AXI tree and the partition pins
# ============================================================================

# ---------------------------------------------------------------------------
# AXI registers
# ---------------------------------------------------------------------------
# The core registers are clocked as late as the partitions' registers, and
# the AXI registers exchange data with them in every clk_axi cycle. Buffers
# at the clk_axi port delay that tree until the mean arrival at its registers
# meets the mean arrival at the core registers. Each buffer is measured as it
# goes in, and all are kept from later repair.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set core_arrival [mean_clock_arrival clk_core slow]
set axi_arrival  [mean_clock_arrival clk_axi slow]
set axi_before   $axi_arrival

set pads {}
set step 0.0
while {[llength $pads] < $pad_limit && $axi_arrival + $step / 2 < $core_arrival} {
  set port_net [get_nets -of_objects [get_ports $axi_clock_port]]
  set pad [insert_buffer -buffer_cell $pad_buffer -net $port_net -buffer_name clk_axi_pad -net_name clk_axi_pad]
  set_dont_touch $pad
  lappend pads $pad
  estimate_parasitics -placement
  set arrival [mean_clock_arrival clk_axi slow]
  set step [expr {$arrival - $axi_arrival}]
  set axi_arrival $arrival
}
puts [format "clock: clk_axi %.1f ps before, %.1f after %d buffers, clk_core %.1f ps" \
  $axi_before $axi_arrival [llength $pads] $core_arrival]

# ---------------------------------------------------------------------------
# Partition clock pins
# ---------------------------------------------------------------------------
# The tree reaches the four partition pins by branches of different depth.
# Buffers in front of the earlier pins bring them to the latest, so that
# the crossbar inputs and flush beats of every partition see the same clock.
proc pin_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if {![regexp {\^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> early late]} {
    error "clock: no arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

set pin_arrivals {}
foreach name $partitions {
  lappend pin_arrivals [pin_arrival [get_pins $name/$part_clock_pin]]
}
set latest [tcl::mathfunc::max {*}$pin_arrivals]
set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
foreach name $partitions before $pin_arrivals {
  set pin      [get_pins $name/$part_clock_pin]
  set pin_term [[[ord::get_db_block] findInst $name] findITerm $part_clock_pin]
  lassign [$pin_term getAvgXY] found pin_x pin_y
  set location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu) + 1.0}]]
  set arrival  $before
  set step     $pad_step
  set count    0
  while {$count < $pad_limit && $arrival + $step / 2 < $latest} {
    set pad [insert_buffer -buffer_cell $pad_buffer -load_pins $pin -location $location \
      -buffer_name clk_part_pad -net_name clk_part_pad]
    set_dont_touch $pad
    incr count
    estimate_parasitics -placement
    set now  [pin_arrival $pin]
    set step [expr {$now - $arrival}]
    set arrival $now
  }
  puts [format "clock: %s pin %.1f ps before, %.1f after %d buffers" $name $before $arrival $count]
}
