# ============================================================================
# floorplan.tcl : bse_panel SRAM row, pin channels and keep-outs
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

# ----------------------------------------------------------------------------
# SRAM row against the south edge
# ----------------------------------------------------------------------------
# fakeram pins all sit on the macro's west edge, so the first SRAM of a pair
# is mirrored (MY) to face its partner across a shared pin channel. The row
# starts at the west edge, away from the spine, and ends with the weight
# table, whose pins then face the logic.
set pin_channel $::env(SRAM_PIN_CHANNEL)
set back_gap    $::env(SRAM_BACK_GAP)
set sram_row {
    u_bank0  MY
    u_bank1  R0
    u_bank2  MY
    u_bank3  R0
    u_weight MY
}

set x $core_x
set previous ""
set channels {}
foreach {wrapper orient} $sram_row {
    set inst [$block findInst $wrapper/u_mem]
    if {$inst eq "NULL"} {
        utl::error FLW 901 "SRAM $wrapper/u_mem not found"
    }
    set master [$inst getMaster]
    set width  [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]

    if {$previous eq "MY" && $orient eq "R0"} {
        lappend channels [list $x [expr {$x + $pin_channel}] [expr {$core_y + $height}]]
        set x [expr {$x + $pin_channel}]
    } elseif {$previous ne ""} {
        set x [expr {$x + $back_gap}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $core_y] -orientation $orient
    $inst setPlacementStatus LOCKED

    set x [expr {[[$inst getBBox] xMax] / double($dbu)}]
    set previous $orient
}

# ----------------------------------------------------------------------------
# Pin channels
# ----------------------------------------------------------------------------
# Soft blockages keep the global placer out of the channels, which carry the
# SRAM pin escapes. Buffers from repair may still be legalized there, next
# to the pins that need hold delay.
foreach channel $channels {
    lassign $channel x_left x_right y_top
    set blockage [odb::dbBlockage_create $block \
        [expr {round($x_left * $dbu)}] [expr {round($core_y * $dbu)}] \
        [expr {round($x_right * $dbu)}] [expr {round($y_top * $dbu)}]]
    $blockage setSoft
}

# ----------------------------------------------------------------------------
# Legality
# ----------------------------------------------------------------------------
set grid  [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY}} {
        utl::error FLW 902 "$name is placed [$inst getOrient], only R0 and MY are allowed"
    }
    if {![$inst isPlaced]} {
        utl::error FLW 903 "$name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        utl::error FLW 904 "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        utl::error FLW 905 "$name is off the manufacturing grid"
    }
    foreach other $boxes {
        lassign $other other_name x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            utl::error FLW 906 "$name overlaps $other_name"
        }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
utl::info FLW 907 "[llength $boxes] SRAMs placed, row ends at [format %.2f $x] um"
