# ============================================================================
# floorplan_slvt_excess.tcl : threshold mix pushed past the SLVT limit
# ============================================================================

# Applied to a placed partition before the floorplan check, which must then
# fail on the SLVT share. Every LVT and RVT cell that has an SLVT twin is
# swapped until 30 % of the cells are SLVT.
set block  [ord::get_db_block]
set db     [ord::get_db]
set cells  {}
set slvt   0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
    continue
  }
  lappend cells $inst
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set wanted [expr {int(ceil(0.30 * [llength $cells]))}]
foreach inst $cells {
  if {$slvt >= $wanted} {
    break
  }
  set name [[$inst getMaster] getName]
  if {[regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem vt]} {
    set twin [$db findMaster ${stem}SL]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
      incr slvt
    }
  }
}
puts "case: $slvt of [llength $cells] cells SLVT"
