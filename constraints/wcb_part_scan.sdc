# ============================================================================
# wcb_part_scan.sdc : partition test clock and budgets in shift and capture
# ============================================================================
# Read from the shift and capture files after their case analysis.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name scan_clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

source [file join [file dirname [info script]] wcb_part_common.sdc]

source /opt/signoff/sdc.tcl
set test [at_mean_arrival scan_clk]

# ----------------------------------------------------------------------------
# Every port
# ----------------------------------------------------------------------------
set held    [get_ports {clk test_mode scan_en}]
set test_in [all_inputs]
foreach port $held { set test_in [delete_from_list $test_in $port] }
set_input_delay  {*}$test -max 4500 $test_in
set_input_delay  {*}$test -min    0 $test_in
set_output_delay {*}$test -max 4500 [all_outputs]
set_output_delay {*}$test -min    0 [all_outputs]
