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
# Scan capture needs no mode of its own. The partition does not read
# test_mode, and with scan_en low it is timed exactly as in func.
[[mode]]
name = "func"
sdc  = ["constraints/merge_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/merge_shift.sdc"]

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
max    = 30.0

# ----------------------------------------------------------------------------
# Port budgets, derived in the constraints document
# ----------------------------------------------------------------------------
[[timing.port]]
name      = ["run_*"]
modes     = ["func"]
input_ns  = [0.030, 0.820]

[[timing.port]]
name      = ["req_*"]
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
name      = ["run_*"]
modes     = ["shift"]
input_ns  = [0.030, 8.500]

[[timing.port]]
name      = ["req_*"]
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

[[allow]]
what   = "unread_input"
names  = [
  "run_data[4]", "run_data[5]", "run_data[6]", "run_data[7]", "run_data[8]", "run_data[9]", "run_data[10]", "run_data[11]",
  "run_data[12]", "run_data[13]", "run_data[14]", "run_data[15]", "run_data[68]", "run_data[69]", "run_data[70]", "run_data[71]",
  "run_data[72]", "run_data[73]", "run_data[74]", "run_data[75]", "run_data[76]", "run_data[77]", "run_data[78]", "run_data[79]",
  "run_data[132]", "run_data[133]", "run_data[134]", "run_data[135]", "run_data[136]", "run_data[137]", "run_data[138]", "run_data[139]",
  "run_data[140]", "run_data[141]", "run_data[142]", "run_data[143]", "run_data[196]", "run_data[197]", "run_data[198]", "run_data[199]",
  "run_data[200]", "run_data[201]", "run_data[202]", "run_data[203]", "run_data[204]", "run_data[205]", "run_data[206]", "run_data[207]",
  "run_data[260]", "run_data[261]", "run_data[262]", "run_data[263]", "run_data[264]", "run_data[265]", "run_data[266]", "run_data[267]",
  "run_data[268]", "run_data[269]", "run_data[270]", "run_data[271]", "run_data[324]", "run_data[325]", "run_data[326]", "run_data[327]",
  "run_data[328]", "run_data[329]", "run_data[330]", "run_data[331]", "run_data[332]", "run_data[333]", "run_data[334]", "run_data[335]",
  "run_data[388]", "run_data[389]", "run_data[390]", "run_data[391]", "run_data[392]", "run_data[393]", "run_data[394]", "run_data[395]",
  "run_data[396]", "run_data[397]", "run_data[398]", "run_data[399]", "run_data[452]", "run_data[453]", "run_data[454]", "run_data[455]",
  "run_data[456]", "run_data[457]", "run_data[458]", "run_data[459]", "run_data[460]", "run_data[461]", "run_data[462]", "run_data[463]",
  "run_data[516]", "run_data[517]", "run_data[518]", "run_data[519]", "run_data[520]", "run_data[521]", "run_data[522]", "run_data[523]",
  "run_data[524]", "run_data[525]", "run_data[526]", "run_data[527]", "run_data[580]", "run_data[581]", "run_data[582]", "run_data[583]",
  "run_data[584]", "run_data[585]", "run_data[586]", "run_data[587]", "run_data[588]", "run_data[589]", "run_data[590]", "run_data[591]",
  "run_data[644]", "run_data[645]", "run_data[646]", "run_data[647]", "run_data[648]", "run_data[649]", "run_data[650]", "run_data[651]",
  "run_data[652]", "run_data[653]", "run_data[654]", "run_data[655]", "run_data[708]", "run_data[709]", "run_data[710]", "run_data[711]",
  "run_data[712]", "run_data[713]", "run_data[714]", "run_data[715]", "run_data[716]", "run_data[717]", "run_data[718]", "run_data[719]",
  "run_data[772]", "run_data[773]", "run_data[774]", "run_data[775]", "run_data[776]", "run_data[777]", "run_data[778]", "run_data[779]",
  "run_data[780]", "run_data[781]", "run_data[782]", "run_data[783]", "run_data[836]", "run_data[837]", "run_data[838]", "run_data[839]",
  "run_data[840]", "run_data[841]", "run_data[842]", "run_data[843]", "run_data[844]", "run_data[845]", "run_data[846]", "run_data[847]",
  "run_data[900]", "run_data[901]", "run_data[902]", "run_data[903]", "run_data[904]", "run_data[905]", "run_data[906]", "run_data[907]",
  "run_data[908]", "run_data[909]", "run_data[910]", "run_data[911]", "run_data[964]", "run_data[965]", "run_data[966]", "run_data[967]",
  "run_data[968]", "run_data[969]", "run_data[970]", "run_data[971]", "run_data[972]", "run_data[973]", "run_data[974]", "run_data[975]",
]
reason = "bits 15:4 of each run entry's length field; a run holds at most 16 primitives, so the merge decodes the length from bits 3:0 (16 wraps to 0) and keeps the batch index in the upper bits of its buffer word"
