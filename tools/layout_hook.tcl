# ============================================================================
# layout_hook.tcl : layout tool settings beyond OpenROAD's commands
# ============================================================================

# Price of speed
# Twenty percent of area for each percent of period, because both levels
# have room in their cores and the clock is the hard target.
set_opt_config -area_per_period 20
