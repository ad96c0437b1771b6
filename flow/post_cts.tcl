# ============================================================================
# post_cts.tcl : SRAM clocks, port budgets and repair on the tree
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# Each SRAM gets a buffer of its own on the tree of the net it was taken
# from, fed SRAM_CLOCK_LEVELS levels above the nearest leaf buffer. Clocked
# a stage or two ahead of the registers, the SRAM needs less hold delay at
# its inputs and its read paths gain the same time, while the register to
# SRAM paths are short. The buffer also keeps its 25 fF pin off the leaves.
proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# The tree builder names its buffers clkbuf_* and its balancing buffers
# delaybuf_*, the latter inside a module's hierarchy too
proc is_tree_buffer {inst} {
    set name [$inst getName]
    return [expr {[string match clkbuf_* $name] || [string match *delaybuf_* $name]}]
}

# The net at the top of the tree above a buffer, which is the net that the
# SRAMs were taken from or a clock gate's output
proc tree_root {inst} {
    set net [[$inst findITerm A] getNet]
    while {[set driver [net_driver $net]] ne "" && [is_tree_buffer $driver]} {
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

set leaves {}
foreach inst [$block getInsts] {
    if {![is_tree_buffer $inst]} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    foreach sink [[$output getNet] getITerms] {
        if {[$sink isInputSignal] && [[$sink getMTerm] getName] eq "CLK"} {
            lappend leaves $inst
            break
        }
    }
}

set levels $::env(SRAM_CLOCK_LEVELS)
foreach {sram_name old_net} $::sram_clock_nets {
    set sram  [$block findInst $sram_name]
    set clock [$sram findITerm clk]
    lassign [iterm_centre $clock] pin_x pin_y

    set nearest ""
    set best_distance 1e30
    foreach leaf $leaves {
        if {[[tree_root $leaf] getName] ne $old_net} continue
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set nearest $leaf
        }
    }
    if {$nearest eq ""} {
        utl::error FLW 972 "no leaf buffer on the tree of $old_net for $sram_name"
    }

    set feed [[$nearest findITerm A] getNet]
    for {set level 1} {$level < $levels} {incr level} {
        set driver [net_driver $feed]
        if {$driver eq "" || ![is_tree_buffer $driver]} break
        set feed [[$driver findITerm A] getNet]
    }

    set name   [string map {/ _} $sram_name]
    set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_sram_$name]
    set net    [odb::dbNet_create $block clknet_sram_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $clock connect $net

    # Placed at the pin, inside the channel. Legalization moves it into a row.
    set inward [expr {[$sram getOrient] eq "MY" ? 2 * $dbu : -3 * $dbu}]
    $buffer setLocation [expr {$pin_x + $inward}] [expr {$pin_y - $dbu}]
    $buffer setPlacementStatus PLACED
    utl::info FLW 973 "$sram_name/clk on [$buffer getName] ([[$nearest getMaster] getName]) from\
        [$feed getName], $level levels above [$nearest getName]\
        [format %.1f [expr {$best_distance / double($dbu)}]] um away"
}
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------
# Port delays count from the mean clock arrival at the registers, which is
# known only now, so the constraints are read again before any repair.
# SDC_FILE is unset by this stage, hence the flow's own name for it.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

set report_dir $::env(REPORTS_DIR)
report_clock_skew -setup -digits 1 > $report_dir/4_cts_skew.rpt
report_clock_skew -hold  -digits 1 >> $report_dir/4_cts_skew.rpt
report_clock_latency -digits 1 > $report_dir/4_cts_latency.rpt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
utl::info FLW 974 "before repair: setup WNS [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps,\
    hold WNS [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
repair_timing_helper

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
