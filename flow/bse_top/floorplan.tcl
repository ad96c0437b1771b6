# ============================================================================
# floorplan.tcl : bse_top partitions, channels and bus regions
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

set side    $::env(PANEL_SIDE)
set spine   $::env(TOP_SPINE)
set channel $::env(TOP_CHANNEL)
set south   $::env(TOP_SOUTH)

# ----------------------------------------------------------------------------
# Partitions, 2x2 against the west edge
# ----------------------------------------------------------------------------
# The east column is mirrored, so every partition turns its spine edge (east
# in its own frame) towards the spine.
set west_x    $core_x
set east_x    [expr {$core_x + $side + $spine}]
set south_y   [expr {$core_y + $south}]
set north_y   [expr {$south_y + $side + $channel}]
set channel_y [expr {$south_y + $side}]
foreach {name orient x y} [list \
        u_panel0 R0 $west_x $north_y \
        u_panel1 MY $east_x $north_y \
        u_panel2 R0 $west_x $south_y \
        u_panel3 MY $east_x $south_y] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 970 "partition $name not found"
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    $inst setPlacementStatus LOCKED
}

# ----------------------------------------------------------------------------
# Top SRAMs against the east edge
# ----------------------------------------------------------------------------
# Placed R0, their pins (on the macro's west edge) face the strip's logic.
# The sector tables stand at the south end. The history SRAM stands at the
# north end, level with the top of the north partitions, because the result
# buffer that writes it also drives m_axis_tdata on the north edge.
set sram_x_max [expr {[$core xMax] / double($dbu)}]
set sram_gap   10.0
set sram_y     $south_y
foreach name {u_core/u_sector0/u_mem u_core/u_sector1/u_mem u_core/u_history/u_mem} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 974 "SRAM $name not found"
    }
    set width  [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set y $sram_y
    if {$name eq "u_core/u_history/u_mem"} {
        set y [expr {$north_y + $side - $height}]
    }
    place_macro -macro_name $name -location [list [expr {$sram_x_max - $width}] $y] -orientation R0
    $inst setPlacementStatus LOCKED
    set sram_y [expr {$sram_y + $height + $sram_gap}]
}

# ----------------------------------------------------------------------------
# Downlink bus stages in the horizontal channel
# ----------------------------------------------------------------------------
# Bits 0 to 255 (and the valid) are registered under the west column, bits
# 256 to 511 under the east column. The regions take the middle 18 rows of
# the channel only, because the legalizer keeps every other cell out of a
# region, and repair buffers for the bus must still find rows beside it.
proc placement_region {block dbu name box} {
    set region [odb::dbRegion_create $block $name]
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    return $group
}

set channel_top [expr {$channel_y + $channel}]
set bus_low     [expr {$channel_y + ($channel - 18 * 0.27) / 2.0}]
set bus_high    [expr {$bus_low + 18 * 0.27}]
set west_group [placement_region $block $dbu downlink_west [list $west_x $bus_low [expr {$west_x + $side}] $bus_high]]
set east_group [placement_region $block $dbu downlink_east [list $east_x $bus_low [expr {$east_x + $side}] $bus_high]]

set bus_flops 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![string match u_dl_bus/* $name] || ![[$inst getMaster] isSequential]} continue
    if {[regexp {\[(\d+)\]} $name -> bit] && $bit >= 256} {
        $east_group addInst $inst
    } else {
        $west_group addInst $inst
    }
    incr bus_flops
}
if {$bus_flops != 1026} {
    utl::error FLW 971 "found $bus_flops downlink bus flops, expected 1026"
}

# ----------------------------------------------------------------------------
# Combiner input stage at the channel crossing
# ----------------------------------------------------------------------------
# The four partial buses meet here, so the registers that take them and the
# pairwise adders behind them are kept within reach of all four partitions.
# The region covers the crossing of spine and channel only.
set crossing_group [placement_region $block $dbu combiner_crossing [list \
    [expr {$west_x + $side}] $channel_y $east_x $channel_top]]
set combiner_cells 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_core/u_fine/u_combiner/(held_im|operand|b_low|b_high|u_low_pair/|u_high_pair/)} $name]} {
        $crossing_group addInst $inst
        incr combiner_cells
    }
}
if {$combiner_cells == 0} {
    utl::error FLW 972 "no combiner input stage found"
}
utl::info FLW 973 "partitions placed, $bus_flops bus registers and $combiner_cells combiner cells in regions"

# ----------------------------------------------------------------------------
# Ingest control
# ----------------------------------------------------------------------------
# The ingest control sits at the north end of the strip, next to the s_axis
# control pins (pins.tcl): placed freely it went to the middle of the strip,
# 220 um from s_axis_tlast, which missed setup by 94 ps at the tree stage
# (runs/top_cts.rst). The ingest data register stays out of the region: it
# takes s_axis_tdata from the pins at the centre of the north edge
# (bus_place.tcl). As a region of its own, 2 x 64 um of the north row, it
# stopped the global placer (GPL-0305).
set core_top [expr {[$core yMax] / double($dbu)}]
set strip_x  [expr {$east_x + $side}]
# The region stops 3 um below the core's edge, since the legalizer keeps
# every other cell out of it, and the result port buffers stand at that edge.
set ctrl_group [placement_region $block $dbu ingest_control [list \
    $strip_x [expr {$core_top - 3.0 - $::env(INGEST_CONTROL_HEIGHT)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {$core_top - 3.0}]]]
set ctrl_cells 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![string match u_core/u_ingest/* $name]} continue
    if {[string match u_core/u_ingest/ing_data* $name] && [[$inst getMaster] isSequential]} continue
    $ctrl_group addInst $inst
    incr ctrl_cells
}
if {$ctrl_cells == 0} {
    utl::error FLW 1120 "no ingest control cells found"
}
utl::info FLW 1121 "ingest: $ctrl_cells control cells in the strip"

# ----------------------------------------------------------------------------
# AXI4-Lite interface
# ----------------------------------------------------------------------------
# The AXI4-Lite slave and its bridge to core_clk stand together at the south
# end of the strip, above their pins (pins.tcl), in the strip that also
# holds the register file they write. Placed freely, the bridge's 740 cells stood in two groups, at
# the spine and in the strip, 165 um apart, and the reset's path into its
# write stage crossed between them four times (-435 ps at global route on
# the fifth pass, runs/top_route.rst).
set lite_x0 [expr {$strip_x + 1.0}]
set lite_group [placement_region $block $dbu axil_interface [list \
    $lite_x0 [expr {[$core yMin] / double($dbu) + 3.0}] \
    [expr {$lite_x0 + $::env(AXIL_REGION_WIDTH)}] \
    [expr {[$core yMin] / double($dbu) + 3.0 + $::env(AXIL_REGION_HEIGHT)}]]]
set lite_cells 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![string match u_axil/* $name] && ![string match u_lite_bridge/* $name]} continue
    $lite_group addInst $inst
    incr lite_cells
}
if {$lite_cells == 0} {
    utl::error FLW 1152 "no AXI4-Lite cells found"
}
utl::info FLW 1153 "AXI4-Lite: $lite_cells cells at the south end of the strip"
