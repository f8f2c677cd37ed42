# ============================================================================
# grid_wcb_top.tcl : always-on top grid and switched partition straps
# ============================================================================

add_global_connection -net $power_net    -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net   -pin_pattern {^VSS$} -ground
add_global_connection -net $switched_net -inst_pattern {u_part.*} -pin_pattern "^${switched_net}\$" -power
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net -secondary_power $switched_net

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------
# M6 straps keep to the gaps between the bands, whose grid starts at the
# partition row. M9 is filled with straps of all three nets. Outside the
# partitions wide M8 straps feed the M7 straps every few um, because M7 alone
# between bump rows drops too much.
set core_y     [expr {[$core yMin] / double($dbu)}]
set band_shift [expr {fmod($band_base - $core_y, $band_pitch)}]
set top_nets   [list $power_net $ground_net]
define_pdn_grid -name core -voltage_domains CORE -pins $pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset $m5_offset \
  -nets $top_nets
foreach offset $m6_offsets {
  add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
    -pitch $band_pitch -offset [expr {$band_shift + $offset}] -nets $top_nets
}
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset $m7_offset \
  -nets $top_nets
add_pdn_stripe -grid core -layer M8 -width $core_m8_width -pitch $core_m8_pitch \
  -offset $core_m8_offset -spacing [expr {$core_m8_pitch / 3.0 - $core_m8_width}] \
  -nets [list {*}$top_nets $switched_net]
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset \
  -spacing [expr {$m9_pitch / 3.0 - $m9_width}] -nets [list $power_net $switched_net $ground_net]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# Partition grid
# ---------------------------------------------------------------------------
# Over each partition dense M8 straps carry the switched supply and ground,
# land on the partition's M7 supply pins and join the M9 straps above.
define_pdn_grid -name partitions -macro -cells $block_masters -voltage_domains CORE \
  -grid_over_boundary
add_pdn_stripe -grid partitions -layer M8 -width $part_m8_width -pitch $part_m8_pitch \
  -offset $part_m8_offset -spacing [expr {$part_m8_pitch / 2.0 - $part_m8_width}] \
  -nets [list $switched_net $ground_net]
add_pdn_connect -grid partitions -layers {M7 M8}
add_pdn_connect -grid partitions -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# FIFO macro grid
# ---------------------------------------------------------------------------
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width $fifo_m5_width -pitch $fifo_m5_pitch \
  -offset [expr {$fifo_m5_pitch / 4.0}] -spacing [expr {$fifo_m5_pitch / 2.0 - $fifo_m5_width}] \
  -nets $top_nets
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
