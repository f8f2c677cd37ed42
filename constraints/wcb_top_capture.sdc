# ============================================================================
# wcb_top_capture.sdc : top constraints in scan capture
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Both clock muxes pass scan_clk and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]
# Scan flops take their functional inputs for the capture pulse.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] wcb_top_scan.sdc]
