# ============================================================================
# wcb_part_func.sdc : partition constraints in functional mode
# ============================================================================
# Times are in ps and loads in fF.

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# The top holds test_mode low in functional mode.
set_case_analysis 0 [get_ports test_mode]
# Scan enable stays low outside shift.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk_core -period 666.7 [get_ports clk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

source [file join [file dirname [info script]] wcb_part_common.sdc]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# ----------------------------------------------------------------------------
# Budget split with the top
# ----------------------------------------------------------------------------
# Both levels count from the same mean arrival, which holds while the top's
# tree is balanced to the partition's insertion delay. A path across the
# boundary is then split as below, with 20 ps of uncertainty inside.
#
#   pins            top side                        delay at pin   inside
#   xb_* inputs     330 ps outside, 110 ps strip    440 ps         206.7 ps
#   xb_valid        330 ps outside, 90 ps strip     420 ps         226.7 ps
#   xb_ready        300 ps outside, 100 ps strip    400 ps         246.7 ps
#   north inputs    333.4 ps from the top's flop    333.4 ps       313.3 ps
#   north outputs   333.4 ps to the top's flop      333.4 ps       313.3 ps
#
# Each crossbar pin meets a plain register, or the ready flop, next to the
# south edge. The input path also holds the hold buffers for the 20 ps
# minimum, about 85 ps at the slow corner (run 34), so it keeps 206.7 ps.
# The top's strip covers the port buffer, the ready clamp, the wire across
# the 8 um south strip, its hold buffers in test mode and the derates on a
# port reference clocked as deep as the registers. North-edge paths run
# flop to flop, half the period a side.

# ----------------------------------------------------------------------------
# Crossbar write port
# ----------------------------------------------------------------------------
set crossbar_in [get_ports {xb_valid xb_addr xb_data xb_be xb_poison xb_src}]
set_input_delay  {*}$core -max 440 $crossbar_in
set_input_delay  {*}$core -min  20 $crossbar_in
# xb_valid reaches the registered ready through five gates, from a register
# next to the south edge that the tree clocks about 50 ps before the mean
# (run 37: -4.4 ps), so it takes 20 ps more of the top's strip.
set_input_delay  {*}$core -max 420 [get_ports xb_valid]
set_output_delay {*}$core -max 400 [get_ports xb_ready]
set_output_delay {*}$core -min   0 [get_ports xb_ready]

# ----------------------------------------------------------------------------
# Scheduler, settings, status, reset and self-test
# ----------------------------------------------------------------------------
set north_in  [get_ports {rst_n fg_* cfg_* mbist_start scan_in}]
set north_out [get_ports {fq_* fb_* st_* mbist_done mbist_fail scan_out}]
set_input_delay  {*}$core -max 333.4 $north_in
set_input_delay  {*}$core -min  20   $north_in
set_output_delay {*}$core -max 333.4 $north_out
set_output_delay {*}$core -min   0   $north_out
