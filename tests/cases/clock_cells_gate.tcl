# ============================================================================
# clock_cells_gate.tcl : an AND gate put on a partition's clock
# ============================================================================

# Applied to the top's last layout before the clock cells check, which must
# then fail on a cell that neither the RTL nor the tree stage puts there.
# The gate takes the clock of u_part0 and the output of a register, so it
# can pulse.
set block [ord::get_db_block]
set db    [ord::get_db]
set data  ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && ![[$pin getNet] isDoNotTouch]} {
        set data [$pin getNet]
        break
      }
    }
  }
  if {$data ne ""} {
    break
  }
}
set pin   [$block findITerm u_part0/clk]
set clock [$pin getNet]
set gated [odb::dbNet_create $block case_gated_clk]
set gate  [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] case_clock_and]
[$gate findITerm A] connect $clock
[$gate findITerm B] connect $data
[$gate findITerm Y] connect $gated
$pin disconnect
$pin connect $gated
puts "case: u_part0/clk now behind case_clock_and, an AND2 of its clock and [$data getName]"
