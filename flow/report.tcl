# ============================================================================
# report.tcl : slack, ports, SLVT share and paths of a stage
# ============================================================================

# The stage sets report and, behind the clock tree, ::clock_tree_built. The
# slack lines keep the form that the slack gate reads.
set tree [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
if {$tree} {
  report_worst_slack -min -digits 1 >> $report
  report_tns -min -digits 1 >> $report
}
report_design_area >> $report

set lines {}

# ---------------------------------------------------------------------------
# Clock-to-output at the pins
# ---------------------------------------------------------------------------
set arrivals {}
foreach port [get_ports -filter "direction == output"] {
  foreach path [find_timing_paths -to $port -path_delay max] {
    lappend arrivals [list [get_property $path arrival] [get_full_name $port]]
  }
}
if {[llength $arrivals] > 0} {
  lassign [lindex [lsort -real -decreasing -index 0 $arrivals] 0] latest latest_port
  set mean 0.0
  if {$tree} {
    set mean [mean_clock_arrival [get_name [lindex [all_clocks] 0]] [lindex $corners 0]]
  }
  lappend lines [format "output arrival max %.1f at %s, %.1f from the mean clock arrival" \
    $latest $latest_port [expr {$latest - $mean}]]
}

# ---------------------------------------------------------------------------
# Threshold mix
# ---------------------------------------------------------------------------
lassign [slvt_census] logic_count slvt_names
lappend lines [format "slvt share %.2f %% (%d of %d cells)" \
  [expr {100.0 * [llength $slvt_names] / $logic_count}] [llength $slvt_names] $logic_count]

set channel [open $report a]
puts $channel [join $lines \n]
close $channel

# ---------------------------------------------------------------------------
# Clock tree and paths
# ---------------------------------------------------------------------------
if {$tree} {
  report_clock_latency -digits 1 >> $report
  report_clock_skew -digits 1 >> $report
}
report_checks -path_delay max -group_path_count $report_paths -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 >> $report
if {$tree} {
  report_checks -path_delay min -group_path_count $report_paths -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
