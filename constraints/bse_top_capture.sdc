# ============================================================================
# bse_top_capture.sdc : top constraints, capture mode
# ============================================================================

set sdc_mode capture
source [file join [file dirname [info script]] bse_top.sdc]
