# ============================================================================
# floorplan.tcl : bse_panel SRAM row and pin channels
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

# ----------------------------------------------------------------------------
# SRAM row against the south edge
# ----------------------------------------------------------------------------
# Pairs face each other across a pin channel (fakeram pins are all on the
# left edge, so the first of a pair is mirrored). The row starts at the west
# edge, away from the spine.
set pin_channel 9.0
set back_gap    2.16
set row_order {
    u_bank0  MY
    u_bank1  R0
    u_bank2  MY
    u_bank3  R0
    u_weight MY
}

set sram_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend sram_insts $inst }
}

set x $core_x
set previous ""
set channels {}
foreach {wrapper orient} $row_order {
    set inst ""
    foreach candidate $sram_insts {
        if {[string match "${wrapper}?u_mem" [$candidate getName]]} { set inst $candidate }
    }
    if {$inst eq ""} { utl::error FLW 901 "no SRAM found under $wrapper" }
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    if {$previous eq "MY" && $orient eq "R0"} {
        lappend channels [list $x [expr {$x + $pin_channel}] [expr {$core_y + $height}]]
        set x [expr {$x + $pin_channel}]
    } elseif {$previous ne ""} {
        set x [expr {$x + $back_gap}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $core_y] -orientation $orient
    set x [expr {$x + $width}]
    set previous $orient
}

# ----------------------------------------------------------------------------
# Pin channels
# ----------------------------------------------------------------------------
# Hard placement blockages keep logic out of the channels, which carry the
# SRAM pins' escapes on M4 and M5.
foreach channel $channels {
    lassign $channel x_left x_right y_top
    odb::dbBlockage_create $block [expr {int($x_left * $dbu)}] [expr {int($core_y * $dbu)}] \
        [expr {int($x_right * $dbu)}] [expr {int($y_top * $dbu)}]
}
