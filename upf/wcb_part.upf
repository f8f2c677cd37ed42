# ============================================================================
# wcb_part.upf : power intent of the partition
# ============================================================================
upf_version 2.1
set_design_top wcb_part

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
# VDD_WCB is switched by the chip outside the block, so the partition holds
# no switch and sees it as a plain supply port.
create_supply_port VDD_WCB -direction in
create_supply_port VSS     -direction in
create_supply_net  VDD_WCB
create_supply_net  VSS
connect_supply_net VDD_WCB -ports VDD_WCB
connect_supply_net VSS     -ports VSS

# ----------------------------------------------------------------------------
# Domain
# ----------------------------------------------------------------------------
create_power_domain PD_WCB -include_scope
set_domain_supply_net PD_WCB -primary_power_net VDD_WCB -primary_ground_net VSS

# The partition keeps no state through an off period and needs no shifters,
# because VDD_WCB and VDD are both 0.7 V. Its outputs are isolated by the top.
set_retention     part_no_retention -domain PD_WCB -no_retention
set_level_shifter part_no_shift     -domain PD_WCB -no_shift

# ----------------------------------------------------------------------------
# Power states
# ----------------------------------------------------------------------------
add_port_state VDD_WCB -state {ON 0.7} -state {OFF off}
add_port_state VSS     -state {GND 0.0}
