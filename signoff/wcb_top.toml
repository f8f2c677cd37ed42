# ============================================================================
# wcb_top.toml : sign-off configuration of the top
# ============================================================================
include = "signoff/wcb_top.limits.toml"
design  = "design.json"

# clk_axi is divided from clk_core outside the block with rising edges aligned.
related_clocks = [["clk_core", "clk_axi"]]

[files]
synth = "build/wcb_top/synth.v"
def   = "build/wcb_top/final.def"
gds   = "build/wcb_top/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/wcb_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wcb_top_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/wcb_top_capture.sdc"]

# ----------------------------------------------------------------------------
# Partition and memories
# ----------------------------------------------------------------------------
[[macro]]
name = "wcb_part"
lef  = "build/wcb_part/wcb_part.lef"
gds  = "build/wcb_part/final.gds"
lib  = { slow = "build/wcb_part/wcb_part_slow.lib", typical = "build/wcb_part/wcb_part_typ.lib", fast = "build/wcb_part/wcb_part_fast.lib" }

# The shipped models OR each write into the stored word, and the register
# file's is single-ported, so the project's own models stand in.
[[macro]]
name  = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_64x21"
model = ["macros/fakeram7_64x21.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "other"
from   = ["rst_core_n", "axil_aresetn"]
modes  = ["shift", "capture"]
reason = "In test mode both reset synchronizers are bypassed, and the tester drives the resets as data timed to scan_clk."

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
modes  = ["func"]
reason = "The core reset is asserted and released asynchronously and reaches only the clk_core reset synchronizer."

[[crossing]]
scheme = "reset"
from   = ["axil_aresetn"]
modes  = ["func"]
reason = "The AXI reset is asserted and released asynchronously and reaches only the clk_axi reset synchronizer."

[[crossing]]
scheme = "synchroniser"
from   = ["pm_rail_good"]
reason = "Rail-good comes from the chip's switch controller with no clock and is read through a two-flop synchronizer on clk_core."

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Flops are swapped for scan flops and stitched into chains after placement, and the test enables of the inferred clock gates are joined to scan_en there too."

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"
