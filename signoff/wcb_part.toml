# ============================================================================
# wcb_part.toml : sign-off configuration of the partition
# ============================================================================
include = "signoff/wcb_part.limits.toml"
design  = "designs/wcb_part.json"

[files]
synth = "build/wcb_part/synth.v"
def   = "build/wcb_part/final.def"
gds   = "build/wcb_part/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/wcb_part_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wcb_part_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/wcb_part_capture.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The top's budgets plus its own share of each path across the boundary.
[[timing.port]]
name      = "xb_ready"
modes     = ["func"]
output_ns = [0.0, 0.340]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "xb_*"
modes     = ["func"]
input_ns  = [0.02, 0.370]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.02, 0.3334]
output_ns = [0.0, 0.3334]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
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
