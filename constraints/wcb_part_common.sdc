# ============================================================================
# wcb_part_common.sdc : partition derates, drivers and loads
# ============================================================================

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The lane memories have a typical view only, so they carry 10%.
foreach memory {fakeram7_64x256 fakeram7_64x21 fakeregfile_64x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$memory]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$memory]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# Timing views of the partition are written with ::timing_views set, because an
# input driver there would be counted into every arc of the abstract.
if {![info exists ::timing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
# Each output drives the top's wire into the north band and one clamp input,
# taken as 80 um at 0.18 fF/um plus 0.6 fF.
set_load 15 [all_outputs]
