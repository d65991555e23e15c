# ============================================================================
# engine_revc.toml : sign-off configuration of the engine partition, revision C
# ============================================================================
include = "signoff/engine.limits.toml"
design  = "build/revc/designs/engine.json"

[files]
synth = "build/revc/engine/synth.v"
def   = "build/revc/engine/final.def"
gds   = "build/revc/engine/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/revb/engine_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/revb/engine_shift.sdc"]


# ----------------------------------------------------------------------------
# Revision B
# ----------------------------------------------------------------------------
# Hold uncertainty rises from 5 to 10 ps in both modes. The 110 ps data
# transition limit stands in the revision's SDC.

[[timing.clock]]
name           = "core_clk"
uncertainty_ns = [0.010, 0.030]   # hold, setup

# Revision C keeps revision B's limits. It starts from revision B's routed
# layout, adds a clock gate at each register file clock pin and may size cells
# and add buffers. Cells may move, up to 3% of the instances (goal below).
[frozen]
start  = "build/revb/engine/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "revision C is a functional ECO on revision B's routed database: ports, pins, pin order and outline stay; the logic changes by the register file clock gates, and the clock tree gains the gates at the register file clock pins"

[[goal]]
figure = "moved_cells_pct"
value  = "100.0 * cells_moved / placed_cells"
max    = 3.0

# The gates stop the register files' clock pins in cycles without a write
# or read (power derivation in the integration notes, from 36.7 mW)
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
