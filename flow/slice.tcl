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
set m6_width      0.288
set m6_spacing    0.8
set m6_offsets    {1.6 14.8}

# ---------------------------------------------------------------------------
# Kit
# ---------------------------------------------------------------------------
set site_name     asap7sc7p5t
set tap_master    TAPCELL_ASAP7_75t_R
set tap_distance  25
set rail_width    0.018
set thread_count  6
set dont_use      {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
