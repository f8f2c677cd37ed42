# ============================================================================
# ir_basis.tcl : static drop of one supply net of the top
# ============================================================================
# Reads the top's repair-round layout, the instance powers and the net's
# sources that checks/ir_basis.py prepared, and writes the voltage of every
# pin of the net. The analysis feeds a net at its block pins, so the net's
# pins are replaced by one pin whose shapes are squares as wide as an M9
# strap, centred on the sources. The sheet resistance of each layer is the kit's resistance
# per um at the layer's minimum width; the kit gives M8 and M9 none, so they
# take M7's, and V9 takes V8's.
#
#   IRB_DEF IRB_PART_LEF IRB_OUT IRB_NET IRB_SUPPLY=VOLTS  $(PNR) checks/ir_basis.tcl
foreach name {IRB_DEF IRB_PART_LEF IRB_OUT IRB_NET IRB_SUPPLY FLOW_HOME} {
  if {![info exists ::env($name)]} {
    puts "FAIL ir-basis: $name is not set"
    exit 1
  }
}
set out $::env(IRB_OUT)
set net_name $::env(IRB_NET)
set supply $::env(IRB_SUPPLY)
set rc_file $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set source_size 1.6

if {[catch {
  # The routed DEF with the kit's LEFs, the memories' and the partition's
  # abstract, as the sign-off command reads the layout
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef {28_R_1x_220121a 28_L_1x_220121a 28_SL_1x_220121a 28_SRAM_1x_220121a} {
    read_lef $platform/lef/asap7sc7p5t_$lef.lef
  }
  foreach memory {fakeram7_64x256 fakeram7_64x21 fakeregfile_64x64} {
    read_lef $platform/lef/$memory.lef
  }
  read_lef $::env(IRB_PART_LEF)
  read_def $::env(IRB_DEF)
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]

  # -------------------------------------------------------------------------
  # Layer resistances
  # -------------------------------------------------------------------------
  set rc [open $rc_file]
  set text [read $rc]
  close $rc
  set sheet {}
  foreach {all layer value} [regexp -all -inline -line {^set_layer_rc -layer (\S+) -resistance (\S+)} $text] {
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer eq "NULL"} { error "$rc_file names layer $layer, which the kit lacks" }
    set width [expr {[$tech_layer getWidth] / double([$tech getDbUnitsPerMicron])}]
    # kilo-ohm per um times the width in um, in ohms
    dict set sheet $layer [expr {$value * 1000.0 * $width}]
  }
  foreach {all layer value} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} $text] {
    dict set sheet $layer [expr {$value * 1000.0}]
  }
  foreach {layer from} {M8 M7 M9 M7 V9 V8} {
    if {![dict exists $sheet $from]} { error "$rc_file gives $from no resistance" }
    if {![dict exists $sheet $layer]} { dict set sheet $layer [dict get $sheet $from] }
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9} {
    if {![dict exists $sheet $layer]} { error "no resistance for $layer" }
    [$tech findLayer $layer] setResistance [dict get $sheet $layer]
  }
  puts "ir-basis: resistances $sheet"

  # -------------------------------------------------------------------------
  # Supplies and instance powers
  # -------------------------------------------------------------------------
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { error "no net $net_name" }
  foreach other [$block getNets] {
    switch [$other getSigType] {
      POWER  { set_pdnsim_net_voltage -net [$other getName] -voltage $supply }
      GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
    }
  }
  set names {}
  foreach inst [$block getInsts] {
    dict set names [string map {\\ {}} [$inst getName]] $inst
  }
  set file [open $out/powers.tsv]
  set count 0
  set total 0.0
  while {[gets $file line] >= 0} {
    if {![regexp {^(\S+)\t(\S+)$} $line all name watts] || ![string is double -strict $watts]} {
      error "powers.tsv: unparsed line '$line'"
    }
    if {![dict exists $names $name]} { error "powers.tsv names $name, which the database lacks" }
    set_pdnsim_inst_power -inst [[dict get $names $name] getName] -power $watts
    incr count
    set total [expr {$total + $watts}]
  }
  close $file
  if {$count == 0} { error "powers.tsv lists no instance" }
  puts [format "ir-basis: %d instances, %.1f mW" $count [expr {$total * 1e3}]]

  # -------------------------------------------------------------------------
  # Analysis
  # -------------------------------------------------------------------------
  set dbu [$tech getDbUnitsPerMicron]
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] { odb::dbBPin_destroy $pin }
  }
  set term [lindex [$net getBTerms] 0]
  if {$term eq ""} { set term [odb::dbBTerm_create $net ${net_name}_source] }
  set pin [odb::dbBPin_create $term]
  set file [open $out/$net_name.sources]
  set sources 0
  set half [expr {round($source_size / 2.0 * $dbu)}]
  while {[gets $file line] >= 0} {
    if {![regexp {^(\S+) ([\d.]+) ([\d.]+)$} $line all layer x y]} {
      error "$net_name.sources: unparsed line '$line'"
    }
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer eq "NULL"} { error "$net_name.sources: no layer $layer" }
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    odb::dbBox_create $pin $tech_layer [expr {$x - $half}] [expr {$y - $half}] \
      [expr {$x + $half}] [expr {$y + $half}]
    incr sources
  }
  close $file
  if {$sources == 0} { error "$net_name.sources lists no source" }
  $pin setPlacementStatus FIRM
  puts "ir-basis: $net_name fed at $sources sources"

  file delete -force $out/$net_name.voltage.csv
  analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv
  if {![file exists $out/$net_name.voltage.csv]} { error "no voltage file written" }
} error]} {
  puts "FAIL ir-basis: $net_name: $error"
  exit 1
}
puts "ir-basis: $net_name analysed"
