# ============================================================================
# route.tcl : global routing and repair on the routes
# ============================================================================

set corners {slow fast}
source flow/load.tcl
read_db $out_dir/cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source flow/output_aim.tcl
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
source_layout_hook route

# SLVT stays barred where the earlier stages reached the aim.
lassign [slvt_census] logic_count slvt_names
if {[llength $slvt_names] >= floor($slvt_aim * $logic_count)} {
  set_dont_use *_ASAP7_75t_SL
}

# ---------------------------------------------------------------------------
# Global routing
# ---------------------------------------------------------------------------
# The congestion file is written only while overflow remains.
set congestion $out_dir/route_congestion.rpt
file delete $congestion
set_global_routing_layer_adjustment $route_layers $route_adjustment
global_route -allow_congestion -congestion_iterations $route_iterations -congestion_report_file $congestion -verbose

# ---------------------------------------------------------------------------
# Repair on the routes
# ---------------------------------------------------------------------------
estimate_parasitics -global_routing
global_route -start_incremental

# Routed clock wires are slower than their placement estimate, so a level
# with hardened blocks balances their clock pins again.
if {[file exists flow/balance_$level.tcl]} {
  set balance_parasitics -global_routing
  source flow/balance_$level.tcl
}
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $congestion

estimate_parasitics -global_routing
source flow/slvt_limit.tcl
check_placement

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
set overflow 0
if {[file exists $congestion]} {
  set channel [open $congestion]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*violation type} $line]} {
      incr overflow
    }
  }
  close $channel
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set report $out_dir/route.rpt
source flow/report.tcl
set channel [open $report a]
puts $channel "congested gcells $overflow"
close $channel

write_db      $out_dir/route.odb
write_def     $out_dir/route.def
write_verilog $out_dir/route.v
