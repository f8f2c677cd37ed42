# ============================================================================
# views_check.tcl : read one level's hand-off views back
# ============================================================================

set level    $::env(LEVEL)
set check    $::env(CHECK)
if {$check ni {layout database netlist timing}} {
  error "views: no check named $check"
}
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
source flow/$level.tcl
set view_dir    $::env(VIEWS)/$level
set check_dir   $::env(VIEW_CHECKS)
set census_file $check_dir/$design.census
file mkdir $check_dir

set failures 0
proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# ---------------------------------------------------------------------------
# Cell views
# ---------------------------------------------------------------------------
# A hardened block is read from its own hand-off abstract.
proc read_cell_views {} {
  global platform macro_masters block_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
  foreach block $block_masters {
    read_lef $::env(VIEWS)/$block/$block.lef
  }
}

# ---------------------------------------------------------------------------
# Instance census
# ---------------------------------------------------------------------------
# Instances by master. The layout check writes the census of the DEF, and
# every other view is held to it.
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}

proc block_census {} {
  set census {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict incr census [[$inst getMaster] getName]
  }
  return $census
}

proc read_census {} {
  global census_file
  if {![file exists $census_file]} {
    error "views: no census in $census_file, so the layout check must run first"
  }
  set file [open $census_file]
  set census [string trim [read $file]]
  close $file
  return $census
}

proc compare_census {name expected found} {
  set missing {}
  dict for {master count} $expected {
    set seen [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
    if {$seen != $count} {
      lappend missing "$master $seen of $count"
    }
  }
  dict for {master count} $found {
    if {![dict exists $expected $master]} {
      lappend missing "$master $count of 0"
    }
  }
  set total [tcl::mathop::+ {*}[dict values $expected]]
  verdict $name [expr {[llength $missing] == 0}] \
    "[llength $missing] masters differ, of $total instances that the DEF gives [lrange $missing 0 4]"
}

# ---------------------------------------------------------------------------
# DEF and abstract
# ---------------------------------------------------------------------------
if {$check eq "layout"} {
  read_cell_views
  read_def $view_dir/$design.def
  set block [ord::get_db_block]
  verdict def_design [expr {[$block getName] eq $design}] "DEF holds [$block getName]"

  set census [block_census]
  set file [open $census_file w]
  foreach master [lsort [dict keys $census]] {
    puts $file "$master [dict get $census $master]"
  }
  close $file
  puts "views: [tcl::mathop::+ {*}[dict values $census]] instances of [dict size $census] masters in the DEF"

  # The level's own abstract against its DEF
  read_lef -library $view_dir/$design.lef
  set master [[ord::get_db] findMaster $design]
  verdict lef_macro [expr {$master ne "NULL"}] "$view_dir/$design.lef holds MACRO $design"
  if {$master ne "NULL"} {
    set die [$block getDieArea]
    set size     [list [$master getWidth] [$master getHeight]]
    set die_size [list [$die dx] [$die dy]]
    verdict lef_size [expr {$size eq $die_size}] "abstract $size, die $die_size (database units)"

    set lef_pins [lsort [lmap term [$master getMTerms] {$term getName}]]
    set def_pins [lsort [lmap term [$block getBTerms] {$term getName}]]
    set shapeless {}
    foreach term [$master getMTerms] {
      set boxes 0
      foreach pin [$term getMPins] {
        incr boxes [llength [$pin getGeometry]]
      }
      if {$boxes == 0} {
        lappend shapeless [$term getName]
      }
    }
    verdict lef_pins [expr {$lef_pins eq $def_pins}] \
      "[llength $lef_pins] abstract pins, [llength $def_pins] DEF pins"
    verdict lef_shapes [expr {[llength $shapeless] == 0}] \
      "[llength $shapeless] abstract pins without shapes [lrange $shapeless 0 4]"
  }
}

# ---------------------------------------------------------------------------
# Database
# ---------------------------------------------------------------------------
if {$check eq "database"} {
  read_db $view_dir/$design.odb
  set block [ord::get_db_block]
  verdict odb_design [expr {[$block getName] eq $design}] "database holds [$block getName]"
  compare_census odb_census [read_census] [block_census]
}

# ---------------------------------------------------------------------------
# Netlist with physical cells
# ---------------------------------------------------------------------------
if {$check eq "netlist"} {
  read_cell_views
  read_verilog $view_dir/${design}_physical.v
  link_design $design
  set block [ord::get_db_block]
  compare_census netlist_census [read_census] [block_census]

  set supplies [list $power_net $ground_net]
  if {[info exists switched_net]} {
    lappend supplies $switched_net
  }
  foreach name $supplies {
    set net [$block findNet $name]
    set pins [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]]}]
    verdict netlist_supply_$name [expr {$pins > 0}] "$name reaches $pins cell pins"
  }
}

# ---------------------------------------------------------------------------
# Timing views of one corner
# ---------------------------------------------------------------------------
if {$check eq "timing"} {
  set corner $::env(CORNER)
  set corner_pvt(slow) SS
  set corner_pvt(typ)  TT
  set corner_pvt(fast) FF
  set pvt $corner_pvt($corner)

  read_cell_views
  foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${pvt}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${pvt}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${pvt}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${pvt}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${pvt}_nldm_220123.lib
  }
  foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
  }
  foreach block $block_masters {
    read_liberty $::env(VIEWS)/$block/${block}_$corner.lib
  }

  # Netlist linked against the abstracts
  read_verilog $view_dir/$design.v
  link_design $design
  set block [ord::get_db_block]

  set expected {}
  dict for {master count} [read_census] {
    set type [[[ord::get_db] findMaster $master] getType]
    if {$type ni $physical_types} {
      dict set expected $master $count
    }
  }
  compare_census netlist_census $expected [block_census]

  foreach master $block_masters {
    set untimed {}
    set count 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master} {
        continue
      }
      incr count
      set cell [get_lib_cells -quiet -of_objects [get_cells [$inst getName]]]
      if {[llength $cell] == 0 || [get_name [get_property $cell library]] ne "${master}_$corner"} {
        lappend untimed [$inst getName]
      }
    }
    verdict link_$master [expr {$count > 0 && [llength $untimed] == 0}] \
      "$count instances of $master, [llength $untimed] without ${master}_$corner [lrange $untimed 0 4]"
  }

  # Extraction against the netlist's nets. Names are compared without their
  # escapes, because the extraction escapes every divider and bracket in a
  # name and the netlist only some of them.
  set spef $view_dir/${design}_$corner.spef
  if {[info exists ::env(SPEF)]} {
    set spef $::env(SPEF)
  }
  read_spef $spef

  set file [open $spef]
  set text [read $file]
  close $file
  set name_map {}
  set name_section [string first "\n*NAME_MAP" $text]
  if {$name_section >= 0} {
    set name_end [string first "\n*PORTS" $text $name_section]
    if {$name_end < 0} {
      set name_end [string first "\n*D_NET" $text $name_section]
    }
    foreach {line index name} [regexp -all -inline -line {^(\*[0-9]+)\s+(\S+)$} \
                                 [string range $text $name_section $name_end]] {
      dict set name_map $index $name
    }
  }
  set spef_nets {}
  foreach {line name} [regexp -all -inline -line {^\*D_NET\s+(\S+)} $text] {
    if {[dict exists $name_map $name]} {
      set name [dict get $name_map $name]
    }
    dict set spef_nets [string map {\\ {}} $name] 1
  }
  unset text

  set unknown {}
  set design_nets {}
  foreach net [$block getNets] {
    dict set design_nets [string map {\\ {}} [$net getName]] $net
  }
  dict for {name present} $spef_nets {
    if {![dict exists $design_nets $name]} {
      lappend unknown $name
    }
  }
  set unannotated {}
  dict for {name net} $design_nets {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$terms >= 2 && ![dict exists $spef_nets $name]} {
      lappend unannotated $name
    }
  }
  verdict spef_unknown [expr {[dict size $spef_nets] > 0 && [llength $unknown] == 0}] \
    "[llength $unknown] of [dict size $spef_nets] nets of $spef not in the netlist [lrange $unknown 0 4]"
  verdict spef_unannotated [expr {[llength $unannotated] == 0}] \
    "[llength $unannotated] nets with loads that $spef leaves out [lrange $unannotated 0 4]"

  # The timer lists the drivers that it found no parasitics for. A driver
  # without a load has no wire and is not counted, and one that cannot be
  # found again is.
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set listed [regexp -all -inline -line {^Found ([0-9]+) (partially )?unannotated drivers} $annotation]
  set open_drivers {}
  set partial 0
  foreach {line count kind} $listed {
    if {$kind ne ""} {
      set partial $count
    }
  }
  foreach {line driver} [regexp -all -inline -line {^\s+(\S+)$} $annotation] {
    set pin [get_pins -quiet $driver]
    if {[llength $pin] == 0} {
      set pin [get_ports -quiet $driver]
    }
    if {[llength $pin] == 0} {
      lappend open_drivers $driver
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0 || $net eq "NULL"} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + \
        [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
      lappend open_drivers $driver
    }
  }
  if {[llength $listed] != 6} {
    verdict spef_timer 0 "no driver counts in the timer's annotation report"
  } else {
    verdict spef_timer [expr {[llength $open_drivers] == 0 && $partial == 0}] \
      "[llength $open_drivers] drivers with loads and $partial in part without parasitics [lrange $open_drivers 0 4]"
  }

  # Timing view of the level
  set library_name ${design}_$corner
  read_liberty $view_dir/$library_name.lib
  set cell [get_lib_cells -quiet $library_name/$design]
  verdict lib_cell [expr {[llength $cell] == 1}] "$view_dir/$library_name.lib holds cell $design"
  if {[llength $cell] == 1} {
    set port_names {}
    foreach port [get_ports *] {
      lappend port_names "[get_name $port] [get_property $port direction]"
    }
    set pin_names {}
    foreach pin [get_lib_pins -quiet $library_name/$design/*] {
      lappend pin_names "[get_name $pin] [get_property $pin direction]"
    }
    set port_names [lsort $port_names]
    set pin_names  [lsort $pin_names]
    set differ 0
    foreach entry $port_names {
      if {$entry ni $pin_names} {
        incr differ
      }
    }
    verdict lib_pins [expr {$differ == 0 && [llength $pin_names] == [llength $port_names]}] \
      "[llength $pin_names] pins in the view, [llength $port_names] ports in the netlist, $differ ports unmatched"
  }

  # Constraints of each mode. Each file is read into a mode of its own and
  # written again, and must come back line for line apart from comments.
  if {$corner eq "slow"} {
    foreach mode $::env(VIEW_MODES) {
      set sdc $view_dir/${design}_$mode.sdc
      set again $check_dir/${design}_$mode.sdc
      read_sdc -mode $mode $sdc
      write_sdc -mode $mode $again
      set lines {}
      foreach path [list $sdc $again] {
        set file [open $path]
        lappend lines [lsearch -all -inline -not -regexp [split [read $file] \n] {^\s*(#|$)}]
        close $file
      }
      lassign $lines first second
      set written {}
      foreach line $second {
        dict set written $line 1
      }
      set lost 0
      foreach line $first {
        if {![dict exists $written $line]} {
          incr lost
        }
      }
      verdict sdc_$mode [expr {[llength $first] > 0 && $first eq $second}] \
        "$lost of [llength $first] constraints in $sdc lost when written again"
    }
  }
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
if {$failures > 0} {
  error "views: $failures failures in the $check views of $design"
}
puts "views: PASS $check views of $design"
