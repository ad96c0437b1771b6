# ============================================================================
# bse_top_shift.sdc : top constraints, shift mode
# ============================================================================

set sdc_mode shift
source [file join [file dirname [info script]] bse_top.sdc]
