# ============================================================================
# bse_top_bist.sdc : top constraints, bist mode
# ============================================================================

set sdc_mode bist
source [file join [file dirname [info script]] bse_top.sdc]
