# ============================================================================
# repair_place.tcl : setup repair before detailed placement
# ============================================================================

# The stock placement stage only buffers for slew and load. Setup is repaired
# here as well, so that the tree starts from a placement that meets timing.
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp
report_tns
report_wns
