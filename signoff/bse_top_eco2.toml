# ============================================================================
# bse_top_eco2.toml : sign-off configuration of the top after the second
# round of its timing ECO
# ============================================================================
include = ["signoff/bse_top.limits.toml", "signoff/bse_top.bumps.toml", "signoff/bse_top.common.toml"]

[files]
synth = "build/flow/bse_top/results/asap7/bse_top/base/1_synth.v"
odb   = "build/eco/bse_top_eco2/flow/results/asap7/bse_top/base/6_final.odb"
gds   = "build/eco/bse_top_eco2/flow/results/asap7/bse_top/base/6_final.gds"

# The second round resizes buffers of the test_mode tree and routes the
# nets that these touch again (eco/bse_top_eco2.tcl), on the first round's
# final database
[frozen]
start  = "build/eco/bse_top/flow/results/asap7/bse_top/base/6_final.odb"
keep   = ["ports", "logic", "clock_tree", "pins", "outline"]
reason = "a timing ECO on the routed top changes cell sizes only"

# ----------------------------------------------------------------------------
# Size of the change
# ----------------------------------------------------------------------------
# Larger sizes for the top-level buffers of the short setup paths: the first
# round's database has three such buffers on the test_mode tree and a few
# on the scan_out paths
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 12

[[goal]]
figure = "cells_removed"
max    = 0
