# ============================================================================
# upf_check.tcl : read a level's power intent on its placed layout
# ============================================================================

read_db $::env(LAYOUT)
read_upf -file $::env(UPF)
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Domains and their instances
# ---------------------------------------------------------------------------
set failures 0
set domains  [$block getPowerDomains]
if {[llength $domains] == 0} {
  puts "FAIL upf: no power domain read from $::env(UPF)"
  incr failures
}
foreach domain $domains {
  set elements [$domain getElements]
  puts "upf: domain [$domain getName] on {$elements}"
  foreach element $elements {
    if {$element ne "." && [$block findInst $element] eq "NULL"} {
      puts "FAIL upf: element $element of [$domain getName] is not in the layout"
      incr failures
    }
  }
}

# ---------------------------------------------------------------------------
# Isolation strategies
# ---------------------------------------------------------------------------
foreach strategy [$block getIsolations] {
  puts "upf: isolation [$strategy getName] of [[$strategy getPowerDomain] getName]:\
        signal {[$strategy getIsolationSignal]}, clamp {[$strategy getClampValue]},\
        location {[$strategy getLocation]}"
}
if {[info exists ::env(ISOLATIONS)] && [llength [$block getIsolations]] != $::env(ISOLATIONS)} {
  puts "FAIL upf: [llength [$block getIsolations]] isolation strategies, expected $::env(ISOLATIONS)"
  incr failures
}

if {$failures > 0} {
  error "upf: $failures failures in $::env(UPF)"
}
puts "upf: PASS $::env(UPF) on $::env(LAYOUT)"
