# ============================================================================
# wcb_part.toml : sign-off configuration of the partition
# ============================================================================
include = "signoff/wcb_part.limits.toml"
design  = "designs/wcb_part.json"

[files]
synth = "build/wcb_part/synth.v"
def   = "build/wcb_part/eco.def"
gds   = "build/wcb_part/eco.gds"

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

# The partition has no clock or reset mux of its own, and its clock gates
# take their test enable from scan_en, so test_mode reaches no cell. The port
# stays in the frozen port list for the top's wiring.
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "The partition's clock gates are forced on by scan_en and it has no clock or reset mux, so test_mode is read only by the top."

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"

# The top's M8 straps lie under its 50 um rows of bumps and land on the
# partition's M7 straps of the same net at every crossing: VDD_WCB at 25, 75,
# 125 and 175 um, VSS at 50, 100, 150 and 200 um. Those crossings feed the
# partition, and the drop from the bumps to them is the top's share.
[power.sources]
VDD_WCB = [["M7",   9.18,  25.0], ["M7",  19.98,  25.0], ["M7",  30.78,  25.0], ["M7",  41.58,  25.0],
          ["M7",  52.38,  25.0], ["M7",  63.18,  25.0], ["M7",  73.98,  25.0], ["M7",  84.78,  25.0],
          ["M7",  95.58,  25.0], ["M7", 106.38,  25.0], ["M7", 117.18,  25.0], ["M7", 127.98,  25.0],
          ["M7", 138.78,  25.0], ["M7", 149.58,  25.0], ["M7", 160.38,  25.0], ["M7", 171.18,  25.0],
          ["M7",   9.18,  75.0], ["M7",  19.98,  75.0], ["M7",  30.78,  75.0], ["M7",  41.58,  75.0],
          ["M7",  52.38,  75.0], ["M7",  63.18,  75.0], ["M7",  73.98,  75.0], ["M7",  84.78,  75.0],
          ["M7",  95.58,  75.0], ["M7", 106.38,  75.0], ["M7", 117.18,  75.0], ["M7", 127.98,  75.0],
          ["M7", 138.78,  75.0], ["M7", 149.58,  75.0], ["M7", 160.38,  75.0], ["M7", 171.18,  75.0],
          ["M7",   9.18, 125.0], ["M7",  19.98, 125.0], ["M7",  30.78, 125.0], ["M7",  41.58, 125.0],
          ["M7",  52.38, 125.0], ["M7",  63.18, 125.0], ["M7",  73.98, 125.0], ["M7",  84.78, 125.0],
          ["M7",  95.58, 125.0], ["M7", 106.38, 125.0], ["M7", 117.18, 125.0], ["M7", 127.98, 125.0],
          ["M7", 138.78, 125.0], ["M7", 149.58, 125.0], ["M7", 160.38, 125.0], ["M7", 171.18, 125.0],
          ["M7",   9.18, 175.0], ["M7",  19.98, 175.0], ["M7",  30.78, 175.0], ["M7",  41.58, 175.0],
          ["M7",  52.38, 175.0], ["M7",  63.18, 175.0], ["M7",  73.98, 175.0], ["M7",  84.78, 175.0],
          ["M7",  95.58, 175.0], ["M7", 106.38, 175.0], ["M7", 117.18, 175.0], ["M7", 127.98, 175.0],
          ["M7", 138.78, 175.0], ["M7", 149.58, 175.0], ["M7", 160.38, 175.0], ["M7", 171.18, 175.0]]
VSS     = [["M7",   3.78,  50.0], ["M7",  14.58,  50.0], ["M7",  25.38,  50.0], ["M7",  36.18,  50.0],
          ["M7",  46.98,  50.0], ["M7",  57.78,  50.0], ["M7",  68.58,  50.0], ["M7",  79.38,  50.0],
          ["M7",  90.18,  50.0], ["M7", 100.98,  50.0], ["M7", 111.78,  50.0], ["M7", 122.58,  50.0],
          ["M7", 133.38,  50.0], ["M7", 144.18,  50.0], ["M7", 154.98,  50.0], ["M7", 165.78,  50.0],
          ["M7",   3.78, 100.0], ["M7",  14.58, 100.0], ["M7",  25.38, 100.0], ["M7",  36.18, 100.0],
          ["M7",  46.98, 100.0], ["M7",  57.78, 100.0], ["M7",  68.58, 100.0], ["M7",  79.38, 100.0],
          ["M7",  90.18, 100.0], ["M7", 100.98, 100.0], ["M7", 111.78, 100.0], ["M7", 122.58, 100.0],
          ["M7", 133.38, 100.0], ["M7", 144.18, 100.0], ["M7", 154.98, 100.0], ["M7", 165.78, 100.0],
          ["M7",   3.78, 150.0], ["M7",  14.58, 150.0], ["M7",  25.38, 150.0], ["M7",  36.18, 150.0],
          ["M7",  46.98, 150.0], ["M7",  57.78, 150.0], ["M7",  68.58, 150.0], ["M7",  79.38, 150.0],
          ["M7",  90.18, 150.0], ["M7", 100.98, 150.0], ["M7", 111.78, 150.0], ["M7", 122.58, 150.0],
          ["M7", 133.38, 150.0], ["M7", 144.18, 150.0], ["M7", 154.98, 150.0], ["M7", 165.78, 150.0],
          ["M7",   3.78, 200.0], ["M7",  14.58, 200.0], ["M7",  25.38, 200.0], ["M7",  36.18, 200.0],
          ["M7",  46.98, 200.0], ["M7",  57.78, 200.0], ["M7",  68.58, 200.0], ["M7",  79.38, 200.0],
          ["M7",  90.18, 200.0], ["M7", 100.98, 200.0], ["M7", 111.78, 200.0], ["M7", 122.58, 200.0],
          ["M7", 133.38, 200.0], ["M7", 144.18, 200.0], ["M7", 154.98, 200.0], ["M7", 165.78, 200.0]]
