# ============================================================================
# slice.tcl : settings that both levels share
# ============================================================================

# ---------------------------------------------------------------------------
# Reserved M6 bands
# ---------------------------------------------------------------------------
# Horizontal bands for the slice's crossbar return buses, in partition
# coordinates. The top adds the height of the partition row's origin.
set band_layer    M6
set band_offset   6.4
set band_height   6.4
set band_pitch    19.2

# M6 straps of either level sit between the bands at these heights
set m6_width      0.544
set m6_spacing    0.8
set m6_offsets    {1.6 14.8 17.8}

# ---------------------------------------------------------------------------
# Kit
# ---------------------------------------------------------------------------
set site_name     asap7sc7p5t
set tap_master    TAPCELL_ASAP7_75t_R
set tap_distance  25
set rail_width    0.018
# Scan flops may be sized and swapped in threshold, since they are swapped
# in before placement and every drive has the same pins.
set dont_use      {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# ---------------------------------------------------------------------------
# Placement and repair
# ---------------------------------------------------------------------------
# At most 28 % of the cells may be SLVT. Repairs stop short of it, so that
# the clock tree and hold buffers of later stages find room below it.
set slvt_limit      0.28
set slvt_aim        0.26
set slvt_keep_slack 25
set port_buffer     BUFx4_ASAP7_75t_L

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
set clock_wire_layer  M5
set macro_clock_pins  {clk wclk rclk}
set macro_clock_buffer BUFx8_ASAP7_75t_L

# ---------------------------------------------------------------------------
# Detailed routing and fill
# ---------------------------------------------------------------------------
set route_end_iteration 64
# Rows take the threshold implant of their cells, so fill comes in all three.
set fill_cells          {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
