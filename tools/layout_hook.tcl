# ============================================================================
# layout_hook.tcl : layout tool settings beyond OpenROAD's commands
# ============================================================================

# Price of speed
# Twenty percent of area for each percent of period, because both levels
# have room in their cores and the clock is the hard target.
# The top's repair round keeps the tool's own price: with a hundred it ended
# at -31.3 ps in a clean build, and with the tool's own at -21.2 ps (run 31).
if {!($::stage eq "eco" && $::level eq "wcb_top")} {
  set_opt_config -area_per_period 20
}

# Clock tree of the top
# Without this the tree builder copied the clk_axi mux to the leaves of a tree
# built in front of it, where scan_clk reached the AXI registers about 0.9 ns
# before the core registers in shift and capture. The top's clock muxes stay
# single cells at the roots of their trees.
if {$::stage eq "cts" && $::level eq "wcb_top"} {
  set ::tree_options [list -no_gate_clones]
}
