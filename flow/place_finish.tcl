# ============================================================================
# place_finish.tcl : setup repair after legalization, then supplies
# ============================================================================

# Legalization moves cells that the earlier repair had sized for their
# global placement, and long SRAM read paths can lose 50 ps or more. They are
# repaired once more and legalized again.
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp
detailed_placement
optimize_mirroring
utl::info FLW 955 "placement violations after repair: [check_placement -verbose]"
estimate_parasitics -placement
report_tns
report_wns

source $::env(FLOW_LIB)/connect_supply.tcl
