# ============================================================================
# clock_cells.tcl : cells on the clock networks of a level's last layout
# ============================================================================
# LEVEL, LAYOUT (the level's last database), SYNTH (its synthesized netlist),
# RTL (the folder of the RTL) and CLOCKS (its clock ports) name the input;
# EDIT, if set, is a script that changes the layout first, as the failing
# case does.
#
# The equivalence proof of the top runs without its pulse guard (tools
# README, section 5), so this check looks at the structures that can pulse
# a clock. From each clock port it follows the clock through every cell that
# is not a register, a memory or a partition, and through the clock pin of
# each clock gate, to the clock pins that it reaches. Every cell on the way
# must be a buffer or an inverter, a kit cell that the RTL instantiates (its
# kind and instance name in an RTL file, and its full name and kind in the
# synthesized netlist), or one of the clock muxes
# that the tree stage puts in front of each partition's clock pin
# (clk_part_test_mux0 to 3). No register may have an asynchronous clear or
# preset, since the design has none.

set level   $::env(LEVEL)
set layout  $::env(LAYOUT)
set synth   $::env(SYNTH)
set rtl     $::env(RTL)
set clocks  $::env(CLOCKS)

set failures 0
proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "pass $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# The kind of a cell: its master's name without drive strength and threshold
proc kind {master} {
  regsub {x[0-9p]+[a-z]*_ASAP7_75t_[A-Z]+$} $master {} base
  return $base
}

# ---------------------------------------------------------------------------
# Cells that the RTL instantiates
# ---------------------------------------------------------------------------
foreach file [list $layout $synth $rtl] {
  if {![file exists $file]} {
    puts "FAIL clock cells: no file $file"
    exit 1
  }
}
# Kind and instance name of each kit cell in the RTL files
set rtl_names [dict create]
foreach file [glob -nocomplain $rtl/*.sv] {
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*([A-Za-z0-9]+_ASAP7_75t_[A-Z]+)\s+(\w+)\s*\(} $line -> master name]} {
      dict set rtl_names [kind $master],$name 1
    }
  }
  close $handle
}
# Their full names in the synthesized netlist
set rtl_cells [dict create]
set handle [open $synth]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*([A-Za-z0-9]+_ASAP7_75t_[A-Z]+)\s+\\?(\S+)\s*\($} $line -> master name]} {
    set local [lindex [split $name .] end]
    if {[dict exists $rtl_names [kind $master],$local]} {
      dict set rtl_cells $name [kind $master]
    }
  }
}
close $handle
verdict "$level-rtl-cells" [expr {[dict size $rtl_cells] > 0}] \
  "[dict size $rtl_names] kit cells in the RTL, [dict size $rtl_cells] instances of them in $synth"

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
read_db $layout
if {[info exists ::env(EDIT)]} {
  source $::env(EDIT)
}
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Clock networks
# ---------------------------------------------------------------------------
set seen    [dict create]
set cells   [dict create]
set ends    0
set queue   {}
foreach port $clocks {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    verdict "$level-clock-$port" 0 "no port $port with a net"
    continue
  }
  lappend queue [$bterm getNet]
}
while {[llength $queue] > 0} {
  set net   [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst   [$pin getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || ([$master isSequential] && [kind [$master getName]] ne "ICG")} {
      incr ends
      continue
    }
    if {[kind [$master getName]] eq "ICG" && [[$pin getMTerm] getName] ne "CLK"} {
      continue
    }
    dict set cells [$inst getName] [$master getName]
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend queue [$out getNet]
      }
    }
  }
}
verdict "$level-clock-ends" [expr {$ends > 0}] "$ends clock pins of registers, memories and partitions reached"

set buffers 0
set named   0
set muxes   0
set foreign {}
dict for {name master} $cells {
  set cell_kind [kind $master]
  set name [string map {\\ {}} $name]
  if {[regexp {^(BUF|INV|HB)} $cell_kind]} {
    incr buffers
  } elseif {[dict exists $rtl_cells $name] && [dict get $rtl_cells $name] eq $cell_kind} {
    incr named
  } elseif {[regexp {^clk_part_test_mux[0-3]$} $name] && $cell_kind eq "AO22"} {
    incr muxes
  } else {
    lappend foreign "$name ($master)"
  }
}
verdict "$level-clock-cells" [expr {[llength $foreign] == 0}] \
  "$buffers buffers and inverters, $named cells of the RTL, $muxes partition clock muxes[expr {[llength $foreign] ? ", and [llength $foreign] others: [join [lrange $foreign 0 9] {, }]" : ""}]"

# ---------------------------------------------------------------------------
# Asynchronous clears and presets
# ---------------------------------------------------------------------------
set asynchronous {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  foreach mterm [$master getMTerms] {
    if {[regexp {^(SETN?|RESETN?|CLRN?|PRE?N?|SN|RN)$} [$mterm getName]]} {
      lappend asynchronous "[$inst getName] ([$master getName])"
      break
    }
  }
}
verdict "$level-clears" [expr {[llength $asynchronous] == 0}] \
  "[llength $asynchronous] registers with an asynchronous clear or preset[expr {[llength $asynchronous] ? ": [join [lrange $asynchronous 0 9] {, }]" : ""}]"

if {$failures > 0} {
  puts "CLOCK CELLS FAIL: $level, $failures of the checks failed"
  exit 1
}
puts "CLOCK CELLS PASS: $level"
exit 0
