# ============================================================================
# bse_panel_bist.sdc : partition constraints, bist mode
# ============================================================================

set sdc_mode bist
source [file join [file dirname [info script]] bse_panel.sdc]
