# ============================================================================
# off_state_unclamped_bit.sed : clamp with occupancy bit 0 left open
# ============================================================================
s/^\(  assign fq_occupancy *= fq_occupancy_in & \){OCC_W{pass}};$/\1{{(OCC_W-1){pass}}, 1'b1};/
