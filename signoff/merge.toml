# ============================================================================
# merge.toml : sign-off configuration of the merge partition
# ============================================================================
include = "signoff/merge.limits.toml"
design  = "designs/merge.json"

[files]
synth = "build/merge/synth.v"
def   = "build/merge/final.def"
gds   = "build/merge/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/merge_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/merge_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets, derived in the constraints document
# ----------------------------------------------------------------------------
[[timing.port]]
name      = ["run_*"]
modes     = ["func"]
input_ns  = [0.0, 0.840]

[[timing.port]]
name      = ["req_*"]
modes     = ["func"]
output_ns = [0.0, 0.780]

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.650]
output_ns = [0.0, 0.650]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["run_*"]
modes     = ["shift"]
input_ns  = [0.0, 8.500]

[[timing.port]]
name      = ["req_*"]
modes     = ["shift"]
output_ns = [0.0, 8.000]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 6.500]
output_ns = [0.0, 6.500]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# ----------------------------------------------------------------------------
# Order queue and prefetch buffers
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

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
