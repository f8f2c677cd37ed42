# ============================================================================
# views_corner.tcl : extraction and timing view of one corner
# ============================================================================

# Each corner has a session of its own, because with several corners loaded
# a timing view takes the slow clock-to-output.
set corner  $::env(CORNER)
set corners [list $corner]
source flow/load.tcl
read_db $out_dir/eco.odb
set view_dir $::env(VIEWS)/$level
file mkdir $view_dir

# ---------------------------------------------------------------------------
# Extraction
# ---------------------------------------------------------------------------
# The kit's extraction rules hold a single model, which serves every corner.
set rc_model(slow) 0
set rc_model(typ)  0
set rc_model(fast) 0
define_process_corner -ext_model_index $rc_model($corner) $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $view_dir/${design}_$corner.spef

# ---------------------------------------------------------------------------
# Timing view
# ---------------------------------------------------------------------------
# The partition hands over the views that the top was built with, so only
# the top writes one here.
#
# An input driver would be counted into every arc of the view, so the
# constraints are read with ::timing_views set, and the constraints as read
# are searched for a driver that is left.
if {$level eq "wcb_top"} {
  set ::timing_views 1
  set ::clock_tree_built 1
  read_sdc $sdc_file

  set written $view_dir/${design}_${corner}_views.sdc
  write_sdc $written
  set file [open $written]
  set drivers [regexp -all -line {^set_driving_cell} [read $file]]
  close $file
  file delete $written
  if {$drivers > 0} {
    error "views: $drivers input drivers left in the constraints of the timing view"
  }

  set_propagated_clock [all_clocks]
  read_spef $view_dir/${design}_$corner.spef
  write_timing_model -corner $corner -library_name ${design}_$corner $view_dir/${design}_$corner.lib
}
