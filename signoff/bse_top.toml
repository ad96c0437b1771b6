# ============================================================================
# bse_top.toml : sign-off configuration of the top level as routed
# ============================================================================
include = ["signoff/bse_top.limits.toml", "signoff/bse_top.bumps.toml", "signoff/bse_top.common.toml"]

[files]
synth = "build/flow/bse_top/results/asap7/bse_top/base/1_synth.v"
odb   = "build/flow/bse_top/results/asap7/bse_top/base/6_final.odb"
gds   = "build/flow/bse_top/results/asap7/bse_top/base/6_final.gds"
