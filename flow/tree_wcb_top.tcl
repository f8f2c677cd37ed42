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
# Partition clock pins
# ---------------------------------------------------------------------------
set balance_parasitics -placement
source flow/balance_wcb_top.tcl
