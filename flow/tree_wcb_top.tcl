# ============================================================================
# tree_wcb_top.tcl : delays on the AXI tree and the partition pins
# ============================================================================

# ---------------------------------------------------------------------------
# AXI registers
# ---------------------------------------------------------------------------
# The core registers are clocked as late as the partitions' registers, and
# the AXI registers exchange data with them in every clk_axi cycle. Buffers
# at the clk_axi port delay that tree until the mean arrival at its registers
# meets the mean arrival at the core registers. They go behind the clk_axi
# mux, which passes scan_clk in test mode, so that both clocks reach the AXI
# registers as late as the core registers. Each buffer is measured as it goes
# in, and all are kept from later repair.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set core_arrival [mean_clock_arrival clk_core slow]
set axi_arrival  [mean_clock_arrival clk_axi slow]
set axi_before   $axi_arrival

set pads {}
set step 0.0
while {[llength $pads] < $pad_limit && $axi_arrival + $step / 2 < $core_arrival} {
  set mux_net [get_nets -of_objects [get_pins $axi_mux_output]]
  set pad [insert_buffer -buffer_cell $pad_buffer -net $mux_net -buffer_name clk_axi_pad -net_name clk_axi_pad]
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
# Test clock trunk
# ---------------------------------------------------------------------------
# Repair at placement takes scan_clk for data and strings weak buffers along
# it (run 24: ten BUFx2 with up to 109 ps of slew, 700 ps from the pin to the
# core mux). They go, and clock buffers at even steps from the scan_clk pin
# to the core mux take their place; the clk_axi mux, beside the pin, stays on
# the pin's own net. The trunk is kept from later repair.
proc net_driver {pin} {
  get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"
}
set weak {}
foreach pin [list $axi_mux_test_pin $core_mux_test_pin] {
  set driver [net_driver [get_pins $pin]]
  while {$driver ne ""} {
    set cell [get_cells -of_objects $driver]
    if {![string match BUF* [get_property $cell ref_name]]} {
      break
    }
    lappend weak [get_full_name $cell]
    set driver [net_driver [get_pins -of_objects $cell -filter "direction == input"]]
  }
}
set weak [lsort -unique $weak]
set port_net [get_nets -of_objects [get_ports $test_clock_port]]
unset_dont_touch $port_net
if {[llength $weak]} {
  remove_buffers {*}$weak
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set port_box [[$block findBTerm $test_clock_port] getBBox]
set from_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set from_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set slash    [string last / $core_mux_test_pin]
set mux_term [[$block findInst [string range $core_mux_test_pin 0 [expr {$slash - 1}]]] \
  findITerm [string range $core_mux_test_pin [expr {$slash + 1}] end]]
lassign [$mux_term getAvgXY] found to_x to_y
set to_x [expr {$to_x / double($dbu)}]
set to_y [expr {$to_y / double($dbu)}]
set reach  [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
set stages [expr {max(1, int(ceil($reach / $test_trunk_step)))}]
set load   [get_pins $core_mux_test_pin]
set trunk  {}
for {set stage $stages} {$stage >= 1} {incr stage -1} {
  set share [expr {($stage - 1) / double($stages)}]
  set at [list [expr {$from_x + $share * ($to_x - $from_x)}] [expr {$from_y + $share * ($to_y - $from_y)}]]
  set buffer [insert_buffer -buffer_cell $test_trunk_buffer -load_pins $load -location $at \
    -buffer_name scan_clk_trunk -net_name scan_clk_trunk]
  lappend trunk $buffer
  set load [get_pins -of_objects $buffer -filter "direction == input"]
}
foreach buffer $trunk {
  set_dont_touch $buffer
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
}
puts [format "clock: scan_clk trunk of %d buffers over %.0f um in place of %d repair buffers" \
  [llength $trunk] $reach [llength $weak]]
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Test clock
# ---------------------------------------------------------------------------
# In shift and capture both muxes pass scan_clk, which enters on the west
# edge. It reaches the core mux at the north centre later than the clk_axi
# mux beside its pin, and the AXI registers then launch ahead of the core
# registers that they feed (run 22: hold -152 ps in shift). For the
# measurement test_mode is set and scan_clk gets a clock of its own; buffers
# in front of the test input of the earlier mux bring the mean arrival at
# its registers to that at the other's. Each is kept from later repair.
proc mean_arrival_at {pins clock} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
      set sum [expr {$sum + ($early + $late) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    error "clock: $clock reaches none of the [llength $pins] registers"
  }
  expr {$sum / $count}
}
proc every_nth {items step} {
  set picked {}
  for {set i 0} {$i < [llength $items]} {incr i $step} {
    lappend picked [lindex $items $i]
  }
  return $picked
}
set axi_sinks  [all_registers -clock clk_axi -edge_triggered -clock_pins]
set core_sinks [every_nth [all_registers -clock clk_core -edge_triggered -clock_pins] 10]
set_case_analysis 1 [get_ports test_mode]
create_clock -name test_probe -period 10000 [get_ports $test_clock_port]
set_propagated_clock [get_clocks test_probe]
set axi_test  [mean_arrival_at $axi_sinks test_probe]
set core_test [mean_arrival_at $core_sinks test_probe]
set test_before [list $axi_test $core_test]
if {$axi_test < $core_test} {
  set delayed_pin $axi_mux_test_pin
} else {
  set delayed_pin $core_mux_test_pin
}
set test_pads 0
set step 0.0
while {$test_pads < $pad_limit && abs($axi_test - $core_test) > $step / 2 + 1.0} {
  set earlier [expr {min($axi_test, $core_test)}]
  set pad [insert_buffer -buffer_cell $pad_buffer -load_pins [get_pins $delayed_pin] \
    -buffer_name scan_clk_pad -net_name scan_clk_pad]
  set_dont_touch $pad
  incr test_pads
  estimate_parasitics -placement
  set axi_test  [mean_arrival_at $axi_sinks test_probe]
  set core_test [mean_arrival_at $core_sinks test_probe]
  set step [expr {min($axi_test, $core_test) - $earlier}]
  if {$step <= 0} {
    break
  }
}
puts [format "clock: scan_clk at the AXI registers %.1f ps and the core registers %.1f ps before, %.1f and %.1f after %d buffers at %s" \
  {*}$test_before $axi_test $core_test $test_pads $delayed_pin]
delete_clock [get_clocks test_probe]
set_dont_touch [get_nets -of_objects [get_ports $test_clock_port]]
set_case_analysis 0 [get_ports test_mode]

# ---------------------------------------------------------------------------
# Test muxes at the partition pins
# ---------------------------------------------------------------------------
# The tester's inputs have no hold margin at the crossbar pins, and the test
# clock's trunk deepens the clock path that the derates act on, so those pins
# missed hold in shift and capture by up to 21.9 ps with too little setup
# for a hold buffer (record 62). Each partition pin gets a clock mux whose
# inputs both take the partition's gated clock, selected by test_mode as the
# core mux is. The balance below builds its chain on the functional input,
# and the test input skips part of that chain.
set db [ord::get_db]
set select_net   [[[$block findInst $core_mux_cell] findITerm B2] getNet]
set select_n_net [[[$block findInst $core_mux_cell] findITerm A2] getNet]
foreach name $partitions index [lsearch -all $partitions *] {
  set part_pin [[$block findInst $name] findITerm $part_clock_pin]
  set gated    [$part_pin getNet]
  lassign [$part_pin getAvgXY] found pin_x pin_y
  set mux [odb::dbInst_create $block [$db findMaster $test_mux_cell] [format $part_test_mux $index]]
  set out [odb::dbNet_create $block [format $part_test_mux $index]_clk]
  $out setSigType CLOCK
  [$mux findITerm A1] connect $gated
  [$mux findITerm A2] connect $select_n_net
  [$mux findITerm B1] connect $gated
  [$mux findITerm B2] connect $select_net
  $part_pin disconnect
  $part_pin connect $out
  [$mux findITerm Y] connect $out
  $mux setLocation $pin_x [expr {$pin_y + $dbu}]
  $mux setPlacementStatus PLACED
}
puts "clock: [llength $partitions] partition pins behind test muxes"

# ---------------------------------------------------------------------------
# Partition clock pins
# ---------------------------------------------------------------------------
set balance_parasitics -placement
source flow/balance_wcb_top.tcl
