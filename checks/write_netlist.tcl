# ============================================================================
# write_netlist.tcl : Verilog netlist of a placed layout
# ============================================================================

read_db $::env(LAYOUT)
write_verilog $::env(NETLIST)
