# ============================================================================
# wcb_part.tcl : partition layout settings by stage
# ============================================================================

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
set design        wcb_part
set netlist       build/wcb_part/synth.v
set sdc_file      constraints/wcb_part_func.sdc
set macro_masters {fakeram7_64x256 fakeram7_64x21 fakeregfile_64x64}
set block_masters {}
source flow/slice.tcl

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# Outline from placed area at 62 % (see the floorplan document, section 2).
# The die is a whole number of sites and rows plus a 1.08 um margin.
set core_margin   1.08
set core_sites    3160
set core_rows     760
set util_max      0.62
set util_min      0.45

# Each column stacks data, check, check, data and the mask pair from the
# south core edge up, with these gaps between them (um, rounded up to rows).
set column_gaps   {8.0 4.0 8.0 10.0}
set mask_channel  8.0

# Macro keep-outs
set macro_halo        2.0
set pin_channel_width 3.0
set pin_channel_fill  40

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
set pin_layers_horizontal {M4}
set pin_layers_vertical   {M5}
set south_pins    xb_*
set south_reach   36.0
set centre_pins   fb_*
set clock_port    clk
set centre_span   80.0
set pin_corner    2.0

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
# M7 is already at its widest legal strap (0.544 um), so the straps repeat
# every 2.7 um of each net; M5 is widened to 0.312 um for the memories,
# whose pins reach the grid through M4 and M5 only. The top's M8 straps
# cross the M7 straps every 5.4 um of each net and feed them there.
set power_net     VDD_WCB
set ground_net    VSS
set m5_width      0.312
set m5_pitch      2.7
set m5_offset     0.3
# Over the memories M5 carries each net every 1.35 um
set macro_m5_pitch 1.35
set m7_width      0.544
set m7_pitch      2.7
set m7_offset     0.675
set pin_layer     M7

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------
set signal_layers M2-M6
set clock_layers  M4-M6

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
set scan_chains   8
set scan_first    0
set scan_in_port  scan_in
set scan_out_port scan_out
set scan_enable   scan_en
set scan_exclude  {*sync_first*}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
set place_density 0.70
# Clock-to-output aim of every output (ps), under the top's wire load
set output_aim    150
set setup_margin  20
set net_weight_max   10
set net_weight_share 20
set report_paths  10

# ---------------------------------------------------------------------------
# Clock tree and repair
# ---------------------------------------------------------------------------
set clock_root_buffer      BUFx16f_ASAP7_75t_L
set clock_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# Larger clusters take a third of the tree's buffers away and 10 ps of its
# mean insertion (placement of run 34: 1,051 against 1,618 buffers), and the
# routed partition then ended 28 ps closer to setup than with the stock 24
# registers within 40 um (runs 40 and 41, final stage).
set clock_cluster_size     40
set clock_cluster_diameter 50
set hold_margin            6
# Test modes whose hold the repair round mends in their own constraints
set eco_test_constraints   {constraints/wcb_part_shift.sdc constraints/wcb_part_capture.sdc}
# Setup and hold are repaired a second time after the hold buffers, since the
# line match's paths into its clock-gate enables end within a few ps of zero
set eco_second_round       1

# ---------------------------------------------------------------------------
# Global routing
# ---------------------------------------------------------------------------
set route_layers       M2-M6
set route_adjustment   0.20
set route_iterations   100
set route_setup_margin 5
