# ============================================================================
# final.tcl : detailed routing, fill and extracted timing
# ============================================================================

set corners {slow fast}
source flow/load.tcl
read_db $out_dir/route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
source_layout_hook final

# ---------------------------------------------------------------------------
# Detailed routing
# ---------------------------------------------------------------------------
# The global route is made again, so that the router has a guide for every
# net of the repaired netlist.
set_global_routing_layer_adjustment $route_layers $route_adjustment
global_route -allow_congestion -congestion_iterations $route_iterations
set bottom [lindex [split $signal_layers -] 0]
set top    [lindex [split $signal_layers -] 1]
detailed_route -output_drc $out_dir/final_drc.rpt -bottom_routing_layer $bottom \
  -top_routing_layer $top -droute_end_iter $route_end_iteration

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db      $out_dir/final.odb
write_def     $out_dir/final.def
write_verilog $out_dir/final.v

# The timer sees the extraction only once it is read back from SPEF, and each
# corner reads the file for itself.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/final.spef
foreach corner $corners {
  read_spef -corner $corner $out_dir/final.spef
}
set report $out_dir/final.rpt
source flow/report.tcl
