# ============================================================================
# bse_panel_capture.sdc : partition constraints, capture mode
# ============================================================================

set sdc_mode capture
source [file join [file dirname [info script]] bse_panel.sdc]
