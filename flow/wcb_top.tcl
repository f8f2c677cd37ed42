# ============================================================================
# wcb_top.tcl : top layout settings by stage
# ============================================================================

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
set design        wcb_top
set netlist       build/wcb_top/synth.v
set sdc_file      constraints/wcb_top_func.sdc
set macro_masters {fakeregfile_64x64}
set block_masters {wcb_part}
source flow/slice.tcl

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# The die follows from the partition's outline (see the floorplan document,
# section 3). Strips are given in sites and rows.
set core_margin   1.08
set west_sites    834
set channel_sites 200
set south_rows    30
set north_rows    190
set partitions    {u_part0 u_part1 u_part2 u_part3}
set util_max      0.80
set util_min      0.20

# Macro keep-outs and the FIFO row in the north band
set macro_halo        2.0
set fifo_gap          20.0
set fifo_middle_gap   40.0
set fifo_top_rows     8
set pin_channel_width 3.0
set pin_channel_fill  40

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
set pin_layers_horizontal {M4}
set pin_layers_vertical   {M5}
set south_reach   36.0
set clock_port    clk_core
set centre_span   10.0
set pin_corner    2.0

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
set power_net     VDD
set ground_net    VSS
set switched_net  VDD_WCB
set m5_width      0.12
set m5_pitch      5.4
set m5_offset     0.3
set m7_width      0.544
set m7_pitch      10.8
set m7_offset     2.7
set bump_pitch    50.0
set bump_offset   25.0
set bump_width    1.6
# Each net's M9 column under its bumps is a group of straps of nearly the
# widest width that the rules allow (2 um). The grid generator leaves out a
# strap of the same net 3 um or less from another, so they stand 4 um apart.
set m9_width       1.8
set m9_group       3
set m9_group_pitch 4.0
# Over the FIFO register files, whose supply pins are thin M4 strips, M5
# straps of each net every 1.62 um reach the M6 straps above.
set fifo_m5_width  0.312
set fifo_m5_pitch  1.62
# M8 straps over the partitions, each net every 5.4 um from 2.7 um above a
# partition's south edge, so that every partition M7 strap is fed at both ends
# and at most 2.7 um from a feed.
set part_m8_pitch  5.4
set part_m8_offset 2.7
set part_m8_width  1.6
# Outside the partitions M8 carries all three nets, each every 8.1 um.
set core_m8_pitch  8.1
set core_m8_offset 2.7
set pin_layer     M9

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------
set signal_layers M2-M7
set clock_layers  M4-M7

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
# Top chains are 32 to 35, the first 32 belong to the partitions.
set scan_chains   4
set scan_first    32
set scan_in_port  scan_in
set scan_out_port scan_out
set scan_enable   scan_en
set scan_exclude  {*sync_first*}
set scan_clock    clk_core

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
set place_density 0.45
# Repair of the long top wires would otherwise reach for SLVT buffers and
# break the 28 % share of the level.
lappend dont_use *_ASAP7_75t_SL
set setup_margin  20
set net_weight_max   10
set net_weight_share 20
set report_paths  10

# ---------------------------------------------------------------------------
# Clock tree and repair
# ---------------------------------------------------------------------------
# Clock cells placed at the root and at each partition's clock pin
set clock_root_cells       u_clk_ctrl.u_core_mux.*
set part_gate_cells        u_clk_ctrl.g_part*%d*.u_gate.*
set part_clock_pin         clk
set part_insertion_file    build/wcb_part/wcb_part_slow.insertion
set clock_root_buffer      BUFx16f_ASAP7_75t_L
# Stage registers placed beside partition p, as the clock gates are
set gate_stage_cells       clk_en_stage*%d*
set ready_port             xb%d_ready
set port_stage_cells       {port_iso_stage*%d* u_rst_ctrl.g_port*%d*.u_port_sync.sync_*}
set clock_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# The tree's nets keep the default rule. With wider rules on its upper levels,
# which the tree builder gives where the partitions cover much of the core,
# global routing estimated those nets at about twice their extracted
# capacitance and the core registers 130 ps late (run 22), and the repair on
# the global routes put hold buffers where the extraction needs none.
set clock_tree_rule        none
set clock_cluster_size     24
set clock_cluster_diameter 60
# The clk_axi mux stands at the clk_axi pin as the root of its tree, and the
# buffers that delay that tree to the core registers follow the mux, so that
# scan_clk, which the mux selects in test mode, is delayed with it.
set axi_clock_port         clk_axi
set axi_root_cells         u_clk_ctrl.u_axi_mux.*
set axi_mux_output         u_clk_ctrl.u_axi_mux.u_mux/Y
# The test clock's inputs of the two muxes, for the balance in test mode
set test_clock_port        scan_clk
set axi_mux_test_pin       u_clk_ctrl.u_axi_mux.u_mux/B1
set core_mux_test_pin      u_clk_ctrl.u_core_mux.u_mux/B1
# The trunk from the scan_clk pin to the core mux: a clock buffer every 80 um
set test_trunk_buffer      BUFx12f_ASAP7_75t_L
set test_trunk_step        80.0
set pad_buffer             BUFx4_ASAP7_75t_L
set pad_limit              30
set pad_step               20
set hold_margin            0
# The repair round buffers data inputs that meet logic, and repairs setup
# and hold a second time after its hold buffers
set eco_port_buffers       1
set eco_second_round       1
# Slew above which a weak buffer on a late path is made stronger
set eco_weak_buffer_slew   60
# Asynchronous inputs that the tester drives as data in test mode, the first
# synchronizer stages that they reach, and the hold buffers of each stage
set eco_test_data_ports    {rst_core_n axil_aresetn pm_rail_good}
set eco_test_data_stages   *sync_first*
set eco_test_data_buffers  3

# ---------------------------------------------------------------------------
# Global routing
# ---------------------------------------------------------------------------
set route_layers       M2-M7
set route_adjustment   0.25
set route_iterations   100
set route_setup_margin 5
