# ============================================================================
# flat_timing_short_period.sed : clk_core period cut to 300 ps
# ============================================================================
s/^create_clock -name clk_core -period 666.7 /create_clock -name clk_core -period 300 /
