# ============================================================================
# flat_timing.tcl : both levels timed flat in one mode and corner
# ============================================================================

set mode     $::env(FLAT_MODE)
set corner   $::env(FLAT_CORNER)
set part_out $::env(FLAT_PART_OUT)
set top_out  $::env(FLAT_TOP_OUT)
set report   $::env(FLAT_REPORT)
set pvt      [dict get {slow SS fast FF} $corner]

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
# The sequential and memory files are copies that make writes. The clock arc
# of the clock gate has no condition on its enables there, and the memories
# are marked as macros, which the SDC's clock arrival leaves out.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set run_dir $::env(FLAT_LIBERTY)
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${pvt}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${pvt}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${pvt}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${pvt}_nldm_211120.lib.gz
  read_liberty $run_dir/asap7sc7p5t_SEQ_${vt}_${pvt}_nldm_220123.lib
}
set memories {fakeram7_64x256 fakeram7_64x21 fakeregfile_64x64}
foreach memory $memories {
  read_liberty $run_dir/$memory.lib
}

# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------
# No LEF is read, so the partition links as its netlist and not as the block
# of the top's layout.
read_verilog $part_out/layout/final.v
read_verilog $top_out/layout/final.v
link_design -hier wcb_top

# A linker may give each copy a module of its own (wcb_part_u_part1).
set partitions {u_part0 u_part1 u_part2 u_part3}
foreach partition $partitions {
  set cell [get_cells -quiet $partition]
  if {$cell eq "" || ![string match wcb_part* [get_property $cell ref_name]]} {
    error "$partition is not a copy of wcb_part"
  }
  if {[llength [get_cells -quiet $partition/*]] == 0} {
    error "$partition holds no cells"
  }
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
read_spef $top_out/parasitics/$pvt.spef
foreach partition $partitions {
  read_spef -path $partition $part_out/parasitics/$pvt.spef
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
set ::clock_tree_built 1
source $::env(FLAT_SDC)

# The top's SDC derates only the memories that the top holds itself. The
# partition's memories have a typical view only too and get the same 10%.
foreach memory $memories {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$memory]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$memory]
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# The SDC sets port loads after the first read of the top's parasitics, and
# the timer counts such a load only once the file is read again.
read_spef $top_out/parasitics/$pvt.spef

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
# Drivers that no file annotates are listed when their net has a load. Unused
# inputs and spare outputs of adder cells have none and are not counted.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set driver [get_ports -quiet $name]
  if {$driver eq ""} {
    set driver [get_pins $name]
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend unannotated $name
  }
}

set channel [open $report w]
puts $channel "mode $mode corner $corner"
puts $channel "partition $part_out"
puts $channel "top       $top_out"
puts $channel "sdc       $::env(FLAT_SDC)"
puts $channel "unannotated loaded drivers [llength $unannotated]"
foreach name [lrange $unannotated 0 19] {
  puts $channel "  $name"
}
close $channel
report_parasitic_annotation >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $report

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
# A negative slack fails unless signoff/pending lists its key. A slack that is
# missing, infinite or not a number fails as well, because then nothing was timed.
set listed {}
set channel [open $::env(FLAT_PENDING)]
foreach line [split [read $channel] \n] {
  if {[regexp {^\S+} $line key]} {
    lappend listed $key
  }
}
close $channel

set channel [open $report]
set text [read $channel]
close $channel

set failed 0
if {[llength $unannotated] > 0 || ![regexp -line {^Found 0 partially unannotated drivers} $text]} {
  puts "FAIL flat-$mode-$corner: nets without parasitics, see $report"
  set failed 1
}
foreach {side check} {max setup min hold} {
  set key flat-$mode-$corner-$check
  if {![regexp -line "^worst slack $side (\\S+)$" $text -> slack] || ![string is double -strict $slack] || !(abs($slack) < 1e20)} {
    puts "FAIL $key: no worst $check slack in $report"
    set failed 1
  } elseif {$slack >= 0} {
    puts "pass $key: $slack ps"
  } elseif {$key in $listed} {
    puts "open $key: $slack ps, listed in $::env(FLAT_PENDING)"
  } else {
    puts "FAIL $key: $slack ps"
    set failed 1
  }
}
exit $failed
