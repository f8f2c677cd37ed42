# ============================================================================
# wcb_top_func.sdc : top constraints in functional mode
# ============================================================================
# Times are in ps and loads in fF.

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Both clock muxes pass the functional clocks, and the reset bypass is closed.
set_case_analysis 0 [get_ports test_mode]
# Scan enable stays low outside shift, which holds the clock gates' test enable off.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk_core -period 666.7  [get_ports clk_core]
create_clock -name clk_axi  -period 1333.4 [get_ports clk_axi]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

source [file join [file dirname [info script]] wcb_top_common.sdc]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set axi  [at_mean_arrival clk_axi]

# ----------------------------------------------------------------------------
# Crossbar write ports
# ----------------------------------------------------------------------------
set crossbar_in [get_ports {xb*_valid xb*_addr xb*_data xb*_be xb*_poison xb*_src}]
set_input_delay  {*}$core -max 330 $crossbar_in
set_input_delay  {*}$core -min  20 $crossbar_in
set_output_delay {*}$core -max 300 [get_ports xb*_ready]
set_output_delay {*}$core -min   0 [get_ports xb*_ready]

# ----------------------------------------------------------------------------
# Upward port
# ----------------------------------------------------------------------------
set upward_out [get_ports {up_valid up_addr up_data up_mask up_poison up_last}]
set_input_delay  {*}$core -max 270 [get_ports up_credit]
set_input_delay  {*}$core -min  20 [get_ports up_credit]
set_output_delay {*}$core -max 270 $upward_out
set_output_delay {*}$core -min   0 $upward_out

# ----------------------------------------------------------------------------
# AXI4-Lite slave
# ----------------------------------------------------------------------------
set axil_in  [get_ports {axil_awvalid axil_awaddr axil_wvalid axil_wdata axil_wstrb
                         axil_bready axil_arvalid axil_araddr axil_rready}]
set axil_out [get_ports {axil_awready axil_wready axil_bvalid axil_bresp
                         axil_arready axil_rvalid axil_rdata axil_rresp}]
set_input_delay  {*}$axi -max 600 $axil_in
set_input_delay  {*}$axi -min  20 $axil_in
set_output_delay {*}$axi -max 600 $axil_out
set_output_delay {*}$axi -min   0 $axil_out

# ----------------------------------------------------------------------------
# Power handshake and self-test
# ----------------------------------------------------------------------------
set control_in  [get_ports {pm_sleep_req mbist_start scan_in}]
set control_out [get_ports {pm_off_req pm_awake mbist_done mbist_fail scan_out}]
set_input_delay  {*}$core -max 333.4 $control_in
set_input_delay  {*}$core -min  20   $control_in
set_output_delay {*}$core -max 333.4 $control_out
set_output_delay {*}$core -min   0   $control_out

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# scan_en is held at 0 by the case analysis above, so no scan flop selects its
# scan input and the chains do not shift. scan_in reaches only scan inputs and
# scan_out is read only by the tester in shift mode, so their setup paths carry
# no data here. Hold and the port budgets stay, and shift and capture time the
# chains against scan_clk.
set_false_path -setup -from [get_ports scan_in]
set_false_path -setup -to   [get_ports scan_out]

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------
# rst_core_n is asserted and released asynchronously and reaches only the first
# stages of the core synchronizer and of one synchronizer per crossbar port, so
# it is bounded by one clk_core period.
set_max_delay 666.7 -ignore_clock_latency -from [get_ports rst_core_n]
# axil_aresetn reaches only its own reset synchronizer, which has the same bound.
set_max_delay 666.7 -ignore_clock_latency -from [get_ports axil_aresetn]
# pm_rail_good comes from the chip's switch controller with no clock and is
# read through a two-flop synchronizer, so only its wire delay is bounded.
set_max_delay 666.7 -ignore_clock_latency -from [get_ports pm_rail_good]
# The synchronizers take any arrival time, so these inputs have no hold check.
set_false_path -hold -from [get_ports {rst_core_n axil_aresetn pm_rail_good}]
