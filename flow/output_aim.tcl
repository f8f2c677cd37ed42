# ============================================================================
# output_aim.tcl : outputs held to a clock-to-output aim
# ============================================================================

# Outputs are timed against output_aim from the mean clock arrival while the
# stage repairs, which is tighter than their budget, because the top reads
# every output of the partition at its pin through the partition's view. The
# uncertainty comes on top. The stage reads the SDC again for its reports.
if {[info exists output_aim]} {
  set clock  [lindex [all_clocks] 0]
  set period [get_property $clock period]
  set_output_delay {*}[at_mean_arrival [get_name $clock]] [expr {$period - $output_aim}] [all_outputs]
}
