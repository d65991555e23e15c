# ============================================================================
# top_revc.toml : sign-off configuration of the tracker top level, revision C
# ============================================================================
# The floorplan generator writes the bump feed points as power.sources, and
# the top's floorplan stage fails when its copy differs from this one
include = ["signoff/top.limits.toml", "signoff/top_power.toml"]
design  = "build/revc/designs/design.json"

[files]
synth = "build/top/synth.v"
def   = "build/revc/top/final.def"
gds   = "build/revc/top/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/revb/top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/revb/top_shift.sdc"]


# ----------------------------------------------------------------------------
# Revision B
# ----------------------------------------------------------------------------
# Hold uncertainty rises from 5 to 10 ps in both modes. The 110 ps data
# transition limit stands in the revision's SDC.

[[timing.clock]]
name           = "core_clk"
uncertainty_ns = [0.010, 0.030]   # hold, setup

[[timing.clock]]
name           = "hclk"
uncertainty_ns = [0.010, 0.030]   # hold, setup

# Revision C keeps revision B's limits. It starts from revision B's routed
# layout, takes its partitions at revision C and may size cells and add
# buffers. Cells may move, up to 3% of the instances (goal below).
[frozen]
start  = "build/revb/top/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "revision C is a functional ECO on revision B's routed database: ports, pins, pin order and outline stay; the top's own logic keeps its function, the partitions change inside, and repair may resize or buffer the top's cells"

[[goal]]
figure = "moved_cells_pct"
value  = "100.0 * cells_moved / placed_cells"
max    = 3.0

# The gates stop the register files' clock pins in cycles without a write
# or read (power derivation in the integration notes, from 197.1 mW)
[[goal]]
figure = "power_mw"
max    = 105.0

# ----------------------------------------------------------------------------
# Hardened partitions, by their routed views
# ----------------------------------------------------------------------------
[[macro]]
name = "sbt_engine"
lef  = "build/revc/engine/views/sbt_engine.lef"
gds  = "build/revc/engine/final.gds"
lib  = { slow = "build/revc/engine/views/sbt_engine_slow.lib", typical = "build/revc/engine/views/sbt_engine_typical.lib", fast = "build/revc/engine/views/sbt_engine_fast.lib" }

[[macro]]
name = "sbt_merge"
lef  = "build/revc/merge/views/sbt_merge.lef"
gds  = "build/revc/merge/final.gds"
lib  = { slow = "build/revc/merge/views/sbt_merge_slow.lib", typical = "build/revc/merge/views/sbt_merge_typical.lib", fast = "build/revc/merge/views/sbt_merge_fast.lib" }

# ----------------------------------------------------------------------------
# Register files inside the partitions
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# ----------------------------------------------------------------------------
# Crossings and asynchronous inputs
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n"]
reason = "sampled as data in any phase by the two-stage core reset synchronizer and acting at the third core_clk edge after the fall, so the pin must stay low for at least four rising core_clk edges with core_clk running"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_send.config_request", "u_snapshot_copy.snapshot_request"]
reason = "handshake requests from hclk, each through a two-stage synchronizer on core_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_take.config_ack", "u_snapshot_take.snapshot_ack", "u_reset.enable_pipe[3]"]
reason = "handshake acknowledges and the core-running level from core_clk, each through a two-stage synchronizer on hclk"

[[crossing]]
scheme = "qualified"
from   = ["u_config_send.config_data"]
reason = "held configuration set, loaded only while request and acknowledge are low and taken by the core once it sees the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_snapshot_take.snapshot"]
reason = "status snapshot, written only on a request and copied by hclk through a clock gate enabled by the synchronized acknowledge"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["scan_in"]
to     = ["u_engine*.scan_in", "u_merge.scan_in"]
reason = "scan_en is held low in func mode, so the partitions' scan inputs are never captured there; the shift mode times them with the 5 ns budget"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are scan-replaced after the floorplan and stitched after global placement, and the RTL ties the top's scan outputs low"

# ----------------------------------------------------------------------------
# Unread AHB inputs
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["ahb_trans[0]"]
reason = "bit 1 alone tells NONSEQ and SEQ from IDLE and BUSY, and the slave treats NONSEQ and SEQ alike and gives IDLE and BUSY the same OKAY response"

[[allow]]
what   = "unread_input"
names  = [
  "ahb_wdata[9]", "ahb_wdata[10]", "ahb_wdata[11]", "ahb_wdata[12]", "ahb_wdata[13]", "ahb_wdata[14]",
  "ahb_wdata[15]", "ahb_wdata[16]", "ahb_wdata[17]", "ahb_wdata[18]", "ahb_wdata[19]", "ahb_wdata[20]",
  "ahb_wdata[21]", "ahb_wdata[22]", "ahb_wdata[23]", "ahb_wdata[24]", "ahb_wdata[25]", "ahb_wdata[26]",
  "ahb_wdata[27]", "ahb_wdata[28]", "ahb_wdata[29]", "ahb_wdata[30]", "ahb_wdata[31]",
]
reason = "the widest writable field is the nine-bit interrupt enable and status, and writes to bits outside a register's fields are ignored"
