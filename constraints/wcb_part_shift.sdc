# ============================================================================
# wcb_part_shift.sdc : partition constraints in scan shift
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# The top drives test_mode high in both test modes.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its scan input and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] wcb_part_scan.sdc]
