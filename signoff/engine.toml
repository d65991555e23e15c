# ============================================================================
# engine.toml : sign-off configuration of the engine partition
# ============================================================================
include = "signoff/engine.limits.toml"
design  = "designs/engine.json"

[files]
synth = "build/engine/synth.v"
def   = "build/engine/final.def"
gds   = "build/engine/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# Scan capture needs no mode of its own. The partition does not read
# test_mode, and with scan_en low it is timed exactly as in func.
[[mode]]
name = "func"
sdc  = ["constraints/engine_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/engine_shift.sdc"]

# ----------------------------------------------------------------------------
# Clock quality and power
# ----------------------------------------------------------------------------
# Hold uncertainty is 10 ps in both modes, tighter than the 5 ps of the
# specification's limits. The 110 ps data transition limit stands in the SDC.
[[timing.clock]]
name           = "core_clk"
uncertainty_ns = [0.010, 0.030]   # hold, setup

# The register file clock gates stop the macros' clock pins in cycles without
# a write or read (expected power in the specification, section 10.3)
[[goal]]
figure = "power_mw"
max    = 17.0

# ----------------------------------------------------------------------------
# Port budgets, derived in the constraints document
# ----------------------------------------------------------------------------
[[timing.port]]
name      = ["req_*"]
modes     = ["func"]
input_ns  = [0.030, 0.820]

[[timing.port]]
name      = ["run_*"]
modes     = ["func"]
output_ns = [-0.030, 0.800]

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.650]
output_ns = [0.0, 0.650]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["req_*"]
modes     = ["shift"]
input_ns  = [0.030, 8.500]

[[timing.port]]
name      = ["run_*"]
modes     = ["shift"]
output_ns = [-0.030, 8.000]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 6.500]
output_ns = [0.0, 6.500]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# ----------------------------------------------------------------------------
# Run tables
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

# The merge partition's buffers, needed only where the testbench builds the rest of the tracker
[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are scan-replaced after the floorplan and stitched after global placement, and the RTL ties the scan outputs low"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "every partition has the test_mode port, but the reset bypass it selects stands at the top, so nothing inside the partition reads it"
