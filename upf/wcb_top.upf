# ============================================================================
# wcb_top.upf : power intent of the top and its partitions
# ============================================================================
upf_version 2.1
set_design_top wcb_top

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
# VDD_WCB is switched by the chip outside the block, so it enters as a supply
# port and the block holds no switch.
create_supply_port VDD     -direction in
create_supply_port VDD_WCB -direction in
create_supply_port VSS     -direction in
create_supply_net  VDD
create_supply_net  VDD_WCB
create_supply_net  VSS
connect_supply_net VDD     -ports VDD
connect_supply_net VDD_WCB -ports VDD_WCB
connect_supply_net VSS     -ports VSS

# ----------------------------------------------------------------------------
# Domains
# ----------------------------------------------------------------------------
create_power_domain PD_TOP -include_scope
set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS

create_power_domain PD_WCB -elements {u_part0 u_part1 u_part2 u_part3}
set_domain_supply_net PD_WCB -primary_power_net VDD_WCB -primary_ground_net VSS

# ----------------------------------------------------------------------------
# Isolation
# ----------------------------------------------------------------------------
# The clamps (wcb_clamp) in the top's RTL are the isolation cells: plain AND
# gates on every partition output, which hold it at 0 while part_iso of the
# power controller is high. No cells are to be inserted for this strategy.
set_isolation wcb_outputs -domain PD_WCB \
  -applies_to           outputs \
  -clamp_value          0 \
  -isolation_signal     u_pwr_ctrl/part_iso \
  -isolation_sense      high \
  -location             parent \
  -isolation_power_net  VDD \
  -isolation_ground_net VSS

# Partition inputs come from the always-on top and need no isolation.
set_isolation wcb_inputs -domain PD_WCB -applies_to inputs -no_isolation

# Both supplies are 0.7 V, so no crossing needs a level shifter, and the
# partitions are reset after every power-on, so they keep no state.
set_level_shifter wcb_no_shift      -domain PD_WCB -no_shift
set_level_shifter top_no_shift      -domain PD_TOP -no_shift
set_retention     wcb_no_retention  -domain PD_WCB -no_retention

# ----------------------------------------------------------------------------
# Power states
# ----------------------------------------------------------------------------
add_port_state VDD     -state {ON 0.7}
add_port_state VDD_WCB -state {ON 0.7} -state {OFF off}
add_port_state VSS     -state {GND 0.0}

create_pst wcb_states -supplies {VDD VDD_WCB VSS}
add_pst_state run      -pst wcb_states -state {ON ON GND}
add_pst_state wcb_off  -pst wcb_states -state {ON OFF GND}
