# ============================================================================
# scan_swap.tcl : replace plain flops by their scan twins
# ============================================================================

# The kit's scan flop has extra pins, so the master cannot be swapped in
# place. Each flop is rebuilt under its own name with the same D, CLK and QN
# nets, and SE joins the scan enable. SI stays open until the chains are
# stitched after the first global placement.

set block     [ord::get_db_block]
set db        [ord::get_db]
set se_port   [$block findBTerm $scan_enable]
set se_net    [$se_port getNet]
if {$se_net eq "NULL"} {
  set se_net [odb::dbNet_create $block $scan_enable]
  $se_port connect $se_net
}
set swapped   0
set excluded  0
set no_twin   {}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    if {[string match DFF* $master_name]} {
      lappend no_twin [$inst getName]
    }
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    incr excluded
    continue
  }

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $se_net
  incr swapped
}

# ---------------------------------------------------------------------------
# Clock gate test enables
# ---------------------------------------------------------------------------
# Synthesis ties the test enable of the clock gates that it infers low. Each
# is joined to the scan enable so that shift clocks every gated flop, and a
# tie cell goes once nothing else reads it.
set joined 0
set ties   {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_pin [$inst findITerm SE]
  set net [$test_pin getNet]
  if {$net eq "NULL" || $net eq $se_net} {
    continue
  }
  set tied 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] && [string match TIELO* [[[$pin getInst] getMaster] getName]]} {
      set tied 1
      if {[lsearch -exact $ties [$pin getInst]] < 0} {
        lappend ties [$pin getInst]
      }
    }
  }
  if {$tied} {
    $test_pin disconnect
    $test_pin connect $se_net
    incr joined
  }
}
set removed 0
foreach tie $ties {
  foreach pin [$tie getITerms] {
    if {[$pin isOutputSignal]} {
      set net [$pin getNet]
    }
  }
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr removed
  }
}

puts "scan: $swapped flops swapped, $excluded excluded by name"
puts "scan: $joined clock gate test enables joined to $scan_enable, $removed tie cells removed"
if {[llength $no_twin] > 0} {
  puts "scan: [llength $no_twin] flops have no scan twin, first [lindex $no_twin 0]"
}
