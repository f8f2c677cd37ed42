# ============================================================================
# wcb_top_shift.sdc : top constraints in scan shift
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Both clock muxes pass scan_clk and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its scan input and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] wcb_top_scan.sdc]
