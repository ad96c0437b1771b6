# ============================================================================
# bse_top_eco.toml : sign-off configuration of the top after its timing ECO
# ============================================================================
include = ["signoff/bse_top.limits.toml", "signoff/bse_top.bumps.toml", "signoff/bse_top.common.toml"]

[files]
synth = "build/flow/bse_top/results/asap7/bse_top/base/1_synth.v"
odb   = "build/eco/bse_top/flow/results/asap7/bse_top/base/6_final.odb"
gds   = "build/eco/bse_top/flow/results/asap7/bse_top/base/6_final.gds"

# The ECO adds delay cells and repeaters, resizes drivers and routes the
# nets that these touch again (eco/bse_top_eco.tcl)
[frozen]
start  = "build/flow/bse_top/results/asap7/bse_top/base/6_final.odb"
keep   = ["ports", "logic", "clock_tree", "pins", "outline"]
reason = "a timing ECO on the routed top changes buffers and cell sizes only"

# ----------------------------------------------------------------------------
# Size of the change
# ----------------------------------------------------------------------------
# A delay cell a short pin, a repeater or a larger driver a slew pin: the
# findings of the twelfth pass's database ask for about 80 cells and 10 sizes
[[goal]]
figure = "cells_added"
max    = 100

[[goal]]
figure = "cells_resized"
max    = 20

[[goal]]
figure = "cells_removed"
max    = 0
