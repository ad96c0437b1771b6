# ============================================================================
# bse_panel.toml : sign-off configuration of the partition
# ============================================================================
include = "signoff/bse_panel.limits.toml"
design  = "designs/bse_panel.json"

[files]
synth = "build/flow/bse_panel/results/asap7/bse_panel/base/1_synth.v"
odb   = "build/flow/bse_panel/results/asap7/bse_panel/base/6_final.odb"
gds   = "build/flow/bse_panel/results/asap7/bse_panel/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/bse_panel_func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bse_panel_bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bse_panel_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/bse_panel_capture.sdc"]

# ----------------------------------------------------------------------------
# Port budgets of the partition, derived from the top floorplan
# ----------------------------------------------------------------------------
# Ingest inputs leave the north register row and cross at most one partition
# on M7, which leaves 300 ps outside. Every other port faces the top strip
# across the channels and gets 350 ps on each side.
[[timing.port]]
name      = ["ing_*"]
modes     = ["func", "bist"]
input_ns  = [0.0, 0.30]

[[timing.port]]
name      = ["*"]
modes     = ["func", "bist"]
input_ns  = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name      = ["*"]
modes     = ["shift", "capture"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = ["*"]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# ----------------------------------------------------------------------------
# Memories and inserted test logic
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched by the flow after placement"

# The rest of the design, simulated around the partition in its bench
[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]
