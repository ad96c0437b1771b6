# ============================================================================
# bse_panel_views.sdc : partition constraints for timing view writing
# ============================================================================

# write_timing_model counts a driving cell on the clock port into every arc,
# so the views are written without one.
set sdc_mode         func
set sdc_clock_driver 0
source [file join [file dirname [info script]] bse_panel.sdc]
