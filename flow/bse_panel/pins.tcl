# ============================================================================
# pins.tcl : bse_panel pin sides
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_x [expr {[$die xMax] / double($dbu)}]
set die_y [expr {[$die yMax] / double($dbu)}]

# Clock at the middle of the spine edge
place_pin -pin_name clk -layer M4 -location [list $die_x [expr {$die_y / 2.0}]] \
    -pin_size {0.24 0.024} -force_to_die_boundary

# Ingest on the north edge, everything else on the spine edge
set ingest_pins {}
set spine_pins  {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq "clk" || [$bterm getSigType] in {POWER GROUND}} continue
    if {[string match ing_* $name]} {
        lappend ingest_pins $name
    } else {
        lappend spine_pins $name
    }
}
set_io_pin_constraint -pin_names $ingest_pins -region top:*
set_io_pin_constraint -pin_names $spine_pins  -region right:*
