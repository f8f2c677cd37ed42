# ============================================================================
# wcb_part_capture.sdc : partition constraints in scan capture
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# The top drives test_mode high in both test modes.
set_case_analysis 1 [get_ports test_mode]
# Scan flops take their functional inputs for the capture pulse.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] wcb_part_scan.sdc]
