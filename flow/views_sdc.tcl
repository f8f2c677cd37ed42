# ============================================================================
# views_sdc.tcl : constraints of one mode as the timer reads them
# ============================================================================

# The slow corner alone is loaded, because with two the file repeats every
# derate on a library cell, once for each corner's copy of that cell.
set mode $::env(MODE)
source flow/load.tcl
read_db $out_dir/eco.odb
set view_dir $::env(VIEWS)/$level
file mkdir $view_dir

# The port budgets are read behind the clock tree, as in the routed stages,
# and the written file keeps the propagated clocks that those stages add.
set ::clock_tree_built 1
read_sdc constraints/${design}_$mode.sdc
set_propagated_clock [all_clocks]
write_sdc $view_dir/${design}_$mode.sdc
