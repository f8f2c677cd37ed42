# ============================================================================
# layout_hook.tcl : layout tool settings beyond OpenROAD's commands
# ============================================================================

# Price of speed
# Twenty percent of area for each percent of period, because both levels
# have room in their cores and the clock is the hard target.
set_opt_config -area_per_period 20

# Clock tree of the top
# Without this the tree builder copied the clk_axi mux to the leaves of a tree
# built in front of it, where scan_clk reached the AXI registers about 0.9 ns
# before the core registers in shift and capture. The top's clock muxes stay
# single cells at the roots of their trees.
if {$::stage eq "cts" && $::level eq "wcb_top"} {
  set ::tree_options [list -no_gate_clones]
}

# Repair round of the top
# The top's core has room (50,000 um2 free in run 23), and its repair round
# stopped buffering at twenty percent of area a percent of period with setup
# still missed, so that round pays up to a hundred.
if {$::stage eq "eco" && $::level eq "wcb_top"} {
  set_opt_config -area_per_period 100
}
