# ============================================================================
# clock_tree_report.tcl : clock arrivals of one level, one corner
# ============================================================================
# Reads LAYOUT with its extraction SPEF at CORNER in mode MODE and writes
# REPORT. At the top each partition clock pin is listed with the arrival at
# its registers, the pin's arrival plus the partition's mean insertion delay.

set level  $::env(LEVEL)
set corner $::env(CORNER)
set mode   $::env(MODE)
set corners [list $corner]
source flow/load.tcl
read_db $::env(LAYOUT)
if {[info exists ::env(EDIT)]} {
  source $::env(EDIT)
}
set ::clock_tree_built 1
read_sdc constraints/${level}_${mode}.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

proc rise_arrival {pin clock} {
  global corner
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

set lines {}
foreach clock [lmap c [all_clocks] {get_name $c}] {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $block_masters} {
      lappend pins $pin
    }
  }
  set arrivals {}
  foreach pin $pins {
    set arrival [rise_arrival $pin $clock]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    error "clock report: $clock reaches none of the [llength $pins] register clock pins"
  }
  set sorted [lsort -real $arrivals]
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  set low  [lindex $sorted 0]
  set high [lindex $sorted end]
  lappend lines [format "clock %-8s %-5s %-7s registers %6d  min %7.1f  mean %7.1f  max %7.1f  skew %6.1f ps" \
    $clock $corner $mode [llength $arrivals] $low [expr {$sum / [llength $arrivals]}] $high [expr {$high - $low}]]
}

if {[llength $block_masters]} {
  set insertion [string trim [read [open build/wcb_part/wcb_part_$corner.insertion]]]
  foreach inst [get_cells -filter "ref_name == wcb_part"] {
    set pin [get_pins [get_full_name $inst]/clk]
    set found 0
    foreach clock [lmap c [all_clocks] {get_name $c}] {
      set arrival [rise_arrival $pin $clock]
      if {$arrival ne ""} {
        lappend lines [format "pin   %-14s %-8s %-5s %-7s arrival %7.1f  registers %7.1f ps (insertion %.1f)" \
          [get_full_name $pin] $clock $corner $mode $arrival [expr {$arrival + $insertion}] $insertion]
        set found 1
      }
    }
    if {!$found} {
      error "clock report: no clock reaches [get_full_name $pin]"
    }
  }
}

set out [open $::env(REPORT) w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
