# ============================================================================
# check_supply.tcl : stop on an unconnected supply pin or grid
# ============================================================================

set block [ord::get_db_block]

# Supply pins of every instance
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            puts "  open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr open_pins
        }
    }
}
if {$open_pins > 0} {
    utl::error FLW 940 "$open_pins supply pins are not connected"
}

# Grid continuity, one net at a time. Before placement (tie cells from the
# floorplan sit at the core corner) only the grid, the macros and the taps
# are traced.
set grid_scope -floorplanning
if {[info exists supply_check_placed]} {
    set grid_scope {}
}
set supply_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    check_power_grid -net [$net getName] {*}$grid_scope
    incr supply_nets
}
if {$supply_nets < 2} {
    utl::error FLW 941 "expected VDD and VSS, found $supply_nets supply nets"
}
utl::info FLW 942 "supplies connected on $supply_nets nets"
