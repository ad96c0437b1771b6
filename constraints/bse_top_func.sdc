# ============================================================================
# bse_top_func.sdc : top constraints, func mode
# ============================================================================

set sdc_mode func
source [file join [file dirname [info script]] bse_top.sdc]
