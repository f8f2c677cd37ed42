# ============================================================================
# abstract.tcl : partition LEF and timing view for one corner
# ============================================================================

# Each corner is written in a session of its own, because with several
# corners loaded every view takes the slow clock-to-output. The SDC is read
# with ::timing_views set, which leaves out the input drivers that would
# otherwise be counted into every arc.
set corners [list $::env(CORNER)]
source flow/load.tcl
set source_stage eco
if {[info exists ::env(ABSTRACT_STAGE)]} {
  set source_stage $::env(ABSTRACT_STAGE)
}
read_db $out_dir/$source_stage.odb
set ::timing_views 1

# Behind the tree the clock is propagated and the budgets count from its
# mean arrival, so every arc of the view carries the insertion delay.
if {$source_stage ne "place"} {
  set ::clock_tree_built 1
}
read_sdc $sdc_file
source $platform/setRC.tcl
if {$source_stage ne "place"} {
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# A routed stage leaves its extraction beside the database. Earlier stages
# are estimated from the placement.
set spef $out_dir/$source_stage.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  if {$source_stage ne "place"} {
    set_wire_rc -clock -layer $clock_wire_layer
  }
  estimate_parasitics -placement
}

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
write_timing_model -corner $::env(CORNER) -library_name ${design}_$::env(CORNER) \
  $out_dir/${design}_$::env(CORNER).lib
if {$::env(CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}

# The top delays the partition's clock pin by this mean insertion delay
# against its own core registers.
set insertion [open $out_dir/${design}_$::env(CORNER).insertion w]
puts $insertion [format %.1f [mean_clock_arrival [get_name [lindex [all_clocks] 0]] $::env(CORNER)]]
close $insertion
