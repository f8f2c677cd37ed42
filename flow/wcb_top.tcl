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
# One bump array, a bump every 50 um both ways, with its columns 25 um and
# its rows 41 um inside the core's corner, so that the top row runs along
# the middle of the north band. A pad is 24 um square. Over the partition
# row the bumps alternate between the switched supply and ground, elsewhere
# between the always-on supply and ground (flow/power_sources.py writes them
# as the sources).
set bump_pitch     50.0
set bump_offset_x  25.0
set bump_offset_y  40.92
set bump_pad_width 24.0
# M9 carries supply alone and is filled with straps of the three nets in
# turn, each net every 8.4 um and the straps 1.2 um apart, more than the 1 um
# that the rules ask of straps as long as the die. Every pad covers two or
# three straps of its own net, and M9 spreads the current between the bumps.
set m9_width       1.6
set m9_pitch       8.4
set m9_offset      1.0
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
# Outside the partitions M8 carries all three nets, each every 9 um, as wide
# as the rules allow and 1 um apart. The switched supply's straps join the
# partitions' own M8 straps to each other: without them three of the four
# partitions were cut off from the feed (run 29, grid check).
set core_m8_width  2.0
set core_m8_pitch  9.0
set core_m8_offset 2.7
set pin_layer     M9
# Above the partition row the switched supply keeps only its lowest M8 strap,
# which joins the partitions' switched grids, and the other straps there
# carry the always-on supply (floorplan document, section 5).
set band_m8_keep  1
set band_m8_net   VDD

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
# Test mux in front of each partition pin, selected as the core mux is
set core_mux_cell          u_clk_ctrl.u_core_mux.u_mux
set test_mux_cell          AO22x2_ASAP7_75t_L
set part_test_mux          clk_part_test_mux%d
# The test input of each partition's mux skips the two pads of the balance
# chain nearest the mux, about 30 ps at the fast corner. The crossbar pins
# missed hold in shift and capture by up to 18.3 ps there, and the
# partitions' outputs into the top kept 44.8 ps (run 62).
set test_skip              2
set part_clock_pin         clk
set part_insertion_file    build/wcb_part/wcb_part_slow.insertion
# The largest buffers at the root and on the trunks to the partitions took
# the mean arrival at the core registers from 539 to 518 ps at the clock tree
# stage of a trial on run 33's placement.
set clock_root_buffer      BUFx24_ASAP7_75t_L
# The partitions' clock gates drive the trunks to their pins. ICGx1 took
# 49 to 67 ps there (run 33), ICGx4 about 55 ps with the trunk's wire.
set clock_gate_cell        ICGx4_ASAP7_75t_L
# Stage registers placed beside partition p, as the clock gates are
set gate_stage_cells       clk_en_stage*%d*
set ready_port             xb%d_ready
set port_stage_cells       {port_iso_stage*%d* u_rst_ctrl.g_port*%d*.u_port_sync.sync_*}
set clock_buffers          {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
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
# Paths within this much setup slack have their weak buffers strengthened:
# sign-off's extraction read run 45's mbist_start path 15 ps worse than the
# round, past a BUFx2 with 120 ps of slew.
set eco_weak_buffer_margin 30
# Shift constraints in which scan data inputs get their hold buffers
set eco_scan_hold_constraints constraints/wcb_top_shift.sdc
# Asynchronous inputs that the tester drives as data in test mode, the first
# synchronizer stages that they reach, and the hold buffers of each stage
# (three left a stage 9.1 ps short in shift at the slow corner, run 73)
set eco_test_data_ports    {rst_core_n axil_aresetn pm_rail_good}
set eco_test_data_stages   *sync_first*
set eco_test_data_buffers  4
# Hold is repaired with every input at the mean clock arrival, as in test
# mode, and functional setup in view. Repair in the test modes' own
# constraints, where functional setup is out of view, took the crossbar
# inputs to -80 ps of functional setup with seven hold buffers each, and with
# those inputs held out, the AXI and credit paths to -15 ps (trials on run
# 39's partition views), while the test modes' hold missed only at the
# crossbar pins without it.
set eco_test_inputs_at_mean 1
# Against the mean, test mode reads hold lower than functional mode by the
# derates on the test clock's trunk, and at the crossbar pins 11.5 ps higher,
# since the partitions are clocked earlier in test mode: shift at the fast
# corner read 7.9 to 8.9 ps below functional hold at all 1,492 crossbar
# pins with its 20 ps lower input budget (run 73), and two other inputs
# missed by up to 9.1 ps after a repair at the mean. The repair takes the
# inputs 10 ps before the mean and the crossbar inputs 12 ps after it.
set eco_test_input_min     -10
# Sign-off read the crossbar inputs' setup 14.3 ps below the round's own
# (run 74: -14.1 against +0.2 ps, hold buffers at each pin that missed), and
# each of those pins kept at least 20 ps of hold in test mode at the fast
# corner after the delay that setup needs came out. The round repairs them
# against an 18 ps later arrival than their 330 ps budget (15 ps left 14
# pins of u_part1 up to 1.0 ps short, run 75).
set eco_inputs_max         {{xb*_valid xb*_addr* xb*_data* xb*_be* xb*_poison xb*_src*} 348}
# Sign-off read the FIFO level's path from clk_core into the AXI read data
# 12.8 ps below the round's own (run 76: -1.4 against +11.4 ps), so paths
# from clk_core to clk_axi are repaired with 35 ps of setup uncertainty in
# place of 20.
set eco_setup_uncertainty  {clk_core clk_axi 35}
set eco_test_inputs_later  {{xb*_valid xb*_addr* xb*_data* xb*_be* xb*_poison xb*_src*} 12}
# Hold kept when a hold buffer leaves a path short of setup, the round's own
# margin and 4 ps for the rest of the round
set eco_trim_hold_keep     10
set eco_trim_test_constraints {constraints/wcb_top_shift.sdc}

# ---------------------------------------------------------------------------
# Global routing
# ---------------------------------------------------------------------------
set route_layers       M2-M7
set route_adjustment   0.25
set route_iterations   100
set route_setup_margin 5
