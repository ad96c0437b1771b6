# ============================================================================
# synth.tcl : bse_top netlist clean-up before synthesis
# ============================================================================

# slang writes the partition's default FINE_MULTS onto every black-box
# instance, and OpenSTA cannot read a parameter on a cell. The partition is
# never built with another value, so the parameter is dropped.
setparam -unset FINE_MULTS t:bse_panel
