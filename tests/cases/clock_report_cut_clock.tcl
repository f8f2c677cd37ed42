# ============================================================================
# clock_report_cut_clock.tcl : clock pin of the partition cut off its tree
# ============================================================================

# Applied to the routed partition before the clock report, which must then
# fail because clk_core reaches no register.
set block [ord::get_db_block]
set net [[$block findBTerm clk] getNet]
set loads [$net getITerms]
foreach pin $loads {
  $pin disconnect
}
puts "case: [$net getName] disconnected from its [llength $loads] loads"
