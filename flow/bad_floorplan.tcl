# ============================================================================
# bad_floorplan.tcl : spoiled copy of a placed partition
# ============================================================================

# Turns the first SRAM to R180, moves clk off the spine edge and opens the
# first scan chain, so that check_floorplan.tcl is seen to fail.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        break
    }
}

place_pin -pin_name clk -layer M4 -location {0 20} -pin_size {0.24 0.024} -force_to_die_boundary

set first [lindex [[[$block findBTerm {scan_in[0]}] getNet] getITerms] 0]
$first disconnect

write_db $::env(BAD_DB)
