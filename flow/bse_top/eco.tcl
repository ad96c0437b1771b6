# ============================================================================
# eco.tcl : bse_top timing repair on the routed database, one corner
# ============================================================================
# openroad -exit -no_init flow/bse_top/eco.tcl, with ECO_STEP, ECO_IN (the
# routed database), ECO_SPEF, ECO_CORNER (slow or fast), ECO_SDC (one
# mode's constraints), MACRO_LIBS, PLATFORM_DIR, PROJECT_ROOT, FLOW_LIB
# and, for the repair, ECO_OUT, ECO_DRC, ECO_ROUTE, ECO_REPAIR,
# ECO_HOLD_MARGIN and the routing layers set (flow.mk, top-eco).
#
# ECO_STEP = extract extracts ECO_IN into ECO_SPEF and reports its slack,
# in a session of its own; ECO_STEP = repair reads that SPEF and repairs.
# ECO_STEP = placed repairs the database of the tree stage, before global
# routing, with the placement's parasitic estimate or, where ECO_SPEF is
# given, a global route's estimate (no router report, no routing): the
# same sessions then leave the routed database only what the routes
# change.
# After extract_parasitics in the same session the detailed router reads
# the routed wires wrongly: on the partition, with six nets to reroute,
# its round 0 reached 361,470 violations after an extraction and 123
# without one, on the same database.
#
# One corner is loaded a session, as sign-off does: with both loaded,
# OpenSTA takes a generated clock's source latency from the fast corner
# against the slow one's targets, and the AXI4-Lite crossings read 150 ps
# worse in hold than they are (constraints/bse_top.sdc). ECO_REPAIR = all
# repairs slew, capacitance, setup and hold, hold repairs hold only,
# with ECO_HOLD_MARGIN, design (placed sessions) slew and capacitance
# only, and detour (placed sessions) puts repeaters on nets across a
# partition (detour_crossings below). The flow constraints time the
# functional clocks only, so the shift and capture modes get hold sessions
# of their own.
# Only new and resized cells may move.
# Every net whose pins were added, resized or moved loses its wires, global
# routing routes those nets again and the detailed router finishes them,
# leaving the other wires as they are. The nets that the detailed
# router's last report (ECO_DRC) names in a violation lose their wires as
# well and are routed again the same way. When nothing needs repair and
# the report names no net, the database is written unchanged.
foreach name {ECO_STEP ECO_IN ECO_CORNER ECO_SDC MACRO_LIBS PLATFORM_DIR PROJECT_ROOT} {
    if {![info exists ::env($name)]} {
        error "eco.tcl: $name is not set"
    }
}
if {$::env(ECO_STEP) ni {extract repair placed}} {
    error "eco.tcl: ECO_STEP is $::env(ECO_STEP), not extract, repair or placed"
}
set placed_step [expr {$::env(ECO_STEP) eq "placed"}]
if {!$placed_step && ![info exists ::env(ECO_SPEF)]} {
    error "eco.tcl: ECO_SPEF is not set"
}
if {$placed_step} {
    foreach name {ECO_OUT ECO_REPAIR ECO_HOLD_MARGIN} {
        if {![info exists ::env($name)]} {
            error "eco.tcl: $name is not set"
        }
    }
}
if {$::env(ECO_STEP) eq "repair"} {
    foreach name {ECO_OUT ECO_DRC ECO_ROUTE ECO_REPAIR ECO_HOLD_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
        if {![info exists ::env($name)]} {
            error "eco.tcl: $name is not set"
        }
    }
}
if {$::env(ECO_CORNER) ni {slow fast}} {
    error "eco.tcl: ECO_CORNER is $::env(ECO_CORNER), not slow or fast"
}
if {$::env(ECO_STEP) ne "extract" && $::env(ECO_REPAIR) ni {all hold design detour guard}} {
    error "eco.tcl: ECO_REPAIR is $::env(ECO_REPAIR), not all, hold, design, detour or guard"
}
if {$::env(ECO_STEP) ne "placed" && $::env(ECO_REPAIR) in {detour guard}} {
    error "eco.tcl: ECO_REPAIR = $::env(ECO_REPAIR) serves placed sessions only"
}
if {$::env(ECO_REPAIR) eq "guard" && (![info exists ::env(ECO_GUARD_OUT)] || ![info exists ::env(ECO_GUARD_PS)])} {
    error "eco.tcl: ECO_REPAIR = guard needs ECO_GUARD_OUT and ECO_GUARD_PS"
}

set ::env(FLOW_CORNER) $::env(ECO_CORNER)
source $::env(PROJECT_ROOT)/flow/read_corner.tcl
read_db $::env(ECO_IN)
source $::env(PROJECT_ROOT)/flow/setup.tcl
set ::clock_tree_built 1
set ::flow_one_corner 1
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}

# The constraints are read once the parasitics are in, as sign-off reads
# them: the port budgets count from the register nearest the mean clock
# arrival (at_mean_arrival, constraints/bse_top.sdc), chosen when the
# constraints are read. Read before the parasitics, it was chosen on
# timing without wires; on the eleventh pass's last FF session (global
# route's estimate) the ports' hold then read 20.6 ps worse than with the
# constraints read after it (u_core/u_fine/u_results/select: -13.8 ps
# against +6.8 ps), and that session's hold buffers on the inputs cost
# setup at SS (runs/top_route.rst).
proc read_constraints {} {
    read_sdc $::env(ECO_SDC)
    set_propagated_clock [all_clocks]
}

proc slack_line {label} {
    utl::info FLW 1130 [format "%s: setup %.1f ps (TNS %.1f ps), hold %.1f ps (TNS %.1f ps), %d cells" \
        $label [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
        [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}] \
        [llength [[ord::get_db_block] getInsts]]]
}

if {$::env(ECO_STEP) eq "extract"} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(ECO_SPEF)
    read_spef $::env(ECO_SPEF)
    read_constraints
    slack_line "[file tail $::env(ECO_IN)], $::env(ECO_CORNER)"
    exit
}
# ----------------------------------------------------------------------------
# Repeaters on nets across a partition (ECO_REPAIR = detour)
# ----------------------------------------------------------------------------
# The router takes a net across a partition around it, through a channel
# or the core's margin, since the partitions' abstract leaves few tracks
# over them: on the ninth pass u_lite_bridge reached
# u_sequencer/wgt_data[62] by 300 um of M3 and M4 along the south margin,
# 7.5 kOhm and 61 fF, and its pin read 0.856 ns of slew at sign-off (0.663
# ns with a BUFx24 in place of its BUFx2). The resizer plans buffers on
# the straight line over the partition, and the legalizer puts them back
# beside the driver. This repair takes each net that has a pin over the
# slew or capacitance limit on a global route's estimate (ECO_SPEF), one
# driver cell and its loads within ECO_DETOUR_CLUSTER_UM of each other,
# and whose straight line crosses a partition. It lays the shortest path
# of three legs through one channel or margin (a horizontal or a vertical
# gap between the partitions' rows or columns) that crosses no partition,
# and puts a buffer at each corner of that path and along legs longer than
# ECO_DETOUR_LEG_UM, so that the router follows the channel and no wire is
# longer than a leg.
proc partition_boxes {block} {
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "bse_panel"} continue
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $boxes] != 4} {
        utl::error FLW 1196 "[llength $boxes] bse_panel instances found, not 4"
    }
    return $boxes
}

# Centres of the gaps between the partitions along one axis (0 for x, 1
# for y), the core's edges included
proc gap_centres {boxes axis low high} {
    set spans {}
    foreach box $boxes {
        lappend spans [list [lindex $box $axis] [lindex $box [expr {$axis + 2}]]]
    }
    set spans [lsort -unique -integer -index 0 $spans]
    set centres {}
    set edge $low
    foreach span $spans {
        lassign $span span_low span_high
        if {$span_low - $edge > 1000} {
            lappend centres [expr {($edge + $span_low) / 2}]
        }
        set edge [expr {max($edge, $span_high)}]
    }
    if {$high - $edge > 1000} {
        lappend centres [expr {($edge + $high) / 2}]
    }
    return $centres
}

proc leg_crosses {boxes x0 y0 x1 y1} {
    set steps [expr {max(1, int(max(abs($x1 - $x0), abs($y1 - $y0)) / 500))}]
    for {set i 0} {$i <= $steps} {incr i} {
        set x [expr {$x0 + ($x1 - $x0) * $i / double($steps)}]
        set y [expr {$y0 + ($y1 - $y0) * $i / double($steps)}]
        foreach box $boxes {
            lassign $box xl yl xh yh
            if {$x > $xl && $x < $xh && $y > $yl && $y < $yh} {
                return 1
            }
        }
    }
    return 0
}

proc iterm_point {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc limit_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -digits 3
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        } elseif {[string match *VIOLATED* $line]} {
            utl::error FLW 1190 "unparsed limit line: $line"
        }
    }
    return [lsort -unique $pins]
}

proc detour_crossings {} {
    foreach name {ECO_DETOUR_LEG_UM ECO_DETOUR_CLUSTER_UM ECO_DETOUR_BUFFER} {
        if {![info exists ::env($name)]} {
            error "eco.tcl: $name is not set"
        }
    }
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set boxes [partition_boxes $block]
    set rows_y [gap_centres $boxes 1 [$core yMin] [$core yMax]]
    set cols_x [gap_centres $boxes 0 [$core xMin] [$core xMax]]
    set leg_max [expr {$::env(ECO_DETOUR_LEG_UM) * $dbu}]
    set cluster [expr {$::env(ECO_DETOUR_CLUSTER_UM) * $dbu}]
    set master  [[ord::get_db] findMaster $::env(ECO_DETOUR_BUFFER)]
    if {$master eq "NULL"} {
        utl::error FLW 1197 "$::env(ECO_DETOUR_BUFFER) not in the library"
    }
    set count [dict create nets 0 buffers 0 kept 0]
    set next_index 0
    set seen [dict create]
    set violators [limit_violators]
    utl::info FLW 1191 "[llength $violators] pins over the slew or capacitance limits"
    foreach pin_name $violators {
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} continue
        set sta_net [get_nets -quiet -of_objects $pin]
        if {$sta_net eq ""} continue
        set net [sta::sta_to_db_net $sta_net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        if {[$net isDoNotTouch] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} continue
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {$driver eq "" || [[[$driver getInst] getMaster] isBlock] || [llength $loads] == 0} continue
        lassign [iterm_point $driver] dx dy
        set lx_min 1e12; set lx_max -1e12; set ly_min 1e12; set ly_max -1e12
        foreach load $loads {
            lassign [iterm_point $load] x y
            set lx_min [expr {min($lx_min, $x)}]; set lx_max [expr {max($lx_max, $x)}]
            set ly_min [expr {min($ly_min, $y)}]; set ly_max [expr {max($ly_max, $y)}]
        }
        if {$lx_max - $lx_min > $cluster || $ly_max - $ly_min > $cluster} continue
        set lx [expr {int(($lx_min + $lx_max) / 2)}]
        set ly [expr {int(($ly_min + $ly_max) / 2)}]
        if {![leg_crosses $boxes $dx $dy $lx $ly]} continue
        # A path through a gap adds a buffer's delay at each corner and along
        # each long leg. After the repair sessions no later session mends
        # setup, and on the tenth pass's first run the second detour session
        # put five buffers on a downlink input at -94 ps, which the global
        # route then read at -257 ps. With ECO_DETOUR_MIN_SLACK_PS set, a net
        # whose loads have less setup slack keeps its wire.
        if {[info exists ::env(ECO_DETOUR_MIN_SLACK_PS)] && $::env(ECO_DETOUR_MIN_SLACK_PS) ne ""} {
            set slack 1e30
            foreach load [get_pins -of_objects $sta_net -filter "direction==input"] {
                set load_slack [get_property $load slack_max]
                if {$load_slack ne "INF" && $load_slack < $slack} {
                    set slack $load_slack
                }
            }
            if {$slack < $::env(ECO_DETOUR_MIN_SLACK_PS)} {
                utl::info FLW 1188 [format "%s kept: setup slack %.1f ps" [$net getName] $slack]
                dict incr count kept
                continue
            }
        }
        # The shortest path of three legs through one gap
        set best ""
        set best_length 1e15
        foreach y $rows_y {
            set corners [list $dx $dy $dx $y $lx $y $lx $ly]
            set length [expr {abs($dy - $y) + abs($dx - $lx) + abs($ly - $y)}]
            if {$length < $best_length && ![leg_crosses $boxes $dx $dy $dx $y] &&
                ![leg_crosses $boxes $dx $y $lx $y] && ![leg_crosses $boxes $lx $y $lx $ly]} {
                set best $corners
                set best_length $length
            }
        }
        foreach x $cols_x {
            set corners [list $dx $dy $x $dy $x $ly $lx $ly]
            set length [expr {abs($dx - $x) + abs($dy - $ly) + abs($lx - $x)}]
            if {$length < $best_length && ![leg_crosses $boxes $dx $dy $x $dy] &&
                ![leg_crosses $boxes $x $dy $x $ly] && ![leg_crosses $boxes $x $ly $lx $ly]} {
                set best $corners
                set best_length $length
            }
        }
        if {$best eq ""} {
            utl::warn FLW 1198 "[$net getName]: no path through a gap"
            continue
        }
        # Buffer points: each corner, and evenly along each leg longer than
        # the limit; none within 10 um of the driver or the loads
        set points {}
        for {set leg 0} {$leg < 3} {incr leg} {
            lassign [lrange $best [expr {2 * $leg}] [expr {2 * $leg + 3}]] x0 y0 x1 y1
            set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            set pieces [expr {max(1, int(ceil($length / double($leg_max))))}]
            for {set i 1} {$i <= $pieces} {incr i} {
                if {$leg == 2 && $i == $pieces} break
                set x [expr {int($x0 + ($x1 - $x0) * $i / double($pieces))}]
                set y [expr {int($y0 + ($y1 - $y0) * $i / double($pieces))}]
                if {abs($x - $dx) + abs($y - $dy) < 10 * $dbu} continue
                if {abs($x - $lx) + abs($y - $ly) < 10 * $dbu} continue
                lappend points [list $x $y]
            }
        }
        if {[llength $points] == 0} continue
        # A chain of buffers from the driver's net to the loads
        set feed $net
        set k $next_index
        foreach point $points {
            # names after those of an earlier detour session
            while {[$block findInst detour_$k] ne "NULL" || [$block findNet detour_net_$k] ne "NULL"} {
                incr k
            }
            set buffer [odb::dbInst_create $block $master detour_$k]
            set out    [odb::dbNet_create $block detour_net_$k]
            if {$buffer eq "NULL" || $out eq "NULL"} {
                utl::error FLW 1189 "detour_$k could not be created"
            }
            [$buffer findITerm A] connect $feed
            [$buffer findITerm Y] connect $out
            $buffer setLocation {*}$point
            $buffer setPlacementStatus PLACED
            set feed $out
            incr k
        }
        foreach load $loads {
            $load disconnect
            $load connect $feed
        }
        set next_index $k
        dict incr count buffers [llength $points]
        dict incr count nets
        utl::info FLW 1199 [format "%s: %d buffers on a path of %.1f um (straight %.1f um)" [$net getName] \
            [llength $points] [expr {$best_length / double($dbu)}] \
            [expr {(abs($dx - $lx) + abs($dy - $ly)) / double($dbu)}]]
    }
    utl::info FLW 1192 "[dict get $count nets] nets across a partition, [dict get $count buffers] buffers,\
        [dict get $count kept] kept for their setup slack"
}

set block [ord::get_db_block]
# A placed session with ECO_SPEF set (not empty) is timed from that SPEF, a
# global route's estimate (flow.mk, top_grt_estimate); its new cells' nets
# then have no parasitics
set placed_spef [expr {$placed_step && [info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""}]
if {$placed_step} {
    if {$placed_spef} {
        read_spef $::env(ECO_SPEF)
    } else {
        estimate_parasitics -placement
    }
    read_constraints
    slack_line "placed, $::env(ECO_CORNER)"
    # ECO_REPAIR = guard (an SS session) repairs nothing: it writes to
    # ECO_GUARD_OUT the signal nets on the worst path of every endpoint with
    # less than ECO_GUARD_PS of setup slack. A hold session given that file
    # as ECO_GUARD_IN holds those nets, so that its cells go on the branches
    # that need them. On the eleventh pass the FF sessions, which see no SS
    # setup, put HB4xp67 cells on the input net of s_axis_tvalid, whose long
    # branches were then 110 ps short at SS (runs/top_route.rst).
    if {$::env(ECO_REPAIR) eq "guard"} {
        set guarded [dict create]
        set ends 0
        foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 \
                              -endpoint_path_count 1 -slack_max $::env(ECO_GUARD_PS)] {
            incr ends
            foreach pin [[$path_end path] pins] {
                set net [sta::sta_to_db_net [$pin net]]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                dict set guarded [$net getName] 1
            }
        }
        set fh [open $::env(ECO_GUARD_OUT) w]
        foreach name [lsort [dict keys $guarded]] {
            puts $fh $name
        }
        close $fh
        utl::info FLW 1156 "$ends endpoints under $::env(ECO_GUARD_PS) ps of setup, [dict size $guarded] nets guarded"
        exit
    }
    set repair_all [expr {$::env(ECO_REPAIR) eq "all"}]
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }
    # The clock network is the tree stage's and the balance session's. A
    # repair buffer on a level-5 clock net (max_length14394, a BUFx16f that
    # the tree stage leaves) made three north leaves 90 ps late on the sixth
    # pass (runs/top_route.rst), so these sessions hold every clock net and
    # add none.
    set held {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    utl::info FLW 1155 "[llength $held] clock nets held"
    if {[info exists ::env(ECO_GUARD_IN)] && $::env(ECO_GUARD_IN) ne ""} {
        set fh [open $::env(ECO_GUARD_IN)]
        set names [split [string trim [read $fh]] "\n"]
        close $fh
        set guarded 0
        foreach name $names {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                utl::error FLW 1157 "$::env(ECO_GUARD_IN) names net $name, which is not in the database"
            }
            if {[$net isDoNotTouch]} continue
            $net setDoNotTouch 1
            lappend held $net
            incr guarded
        }
        utl::info FLW 1158 "$guarded nets short of setup at SS held ([file tail $::env(ECO_GUARD_IN)])"
    }
    if {$repair_all} {
        # The sixth pass's routed database had 192 pins over the slew limit
        # at SS after a placed repair without margin (runs/top_route.rst)
        repair_design -slew_margin 20 -cap_margin 20
        # ECO_SETUP_MARGIN (ps, 0 when not set): on the ninth pass the
        # routed database read setup up to 38 ps worse than the sessions'
        # global-route estimates had left it (runs/top_route.rst)
        set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
        repair_timing -setup -setup_margin $setup_margin
    }
    # ECO_REPAIR = design repairs slew, capacitance and fanout alone. On the
    # eighth pass the last SS session, timed from a global route's SPEF,
    # buffered long nets into the sequencer with BUFx2 cells whose new nets
    # that SPEF did not hold (EST-0027), and 129 pins broke the slew limit
    # at sign-off, up to 0.963 ns on 64 fF (runs/top_route.rst). A last
    # session on the placement's estimate, which covers every net, repairs
    # them.
    set repair_hold [expr {$::env(ECO_REPAIR) ni {design detour}}]
    if {$::env(ECO_REPAIR) eq "design"} {
        repair_design -slew_margin 20 -cap_margin 20
    }
    if {$::env(ECO_REPAIR) eq "detour"} {
        detour_crossings
    }
    # ECO_HOLD_CELLS (lib cell patterns, none when not set) are freed from
    # the dont-use list for the hold passes only. The platform's *xp* bars
    # the HB delay cells: at FF an HB3xp67 gives about 28 ps on 0.087 um2
    # and a BUFx2 about 15 ps on 0.073 um2, and on the ninth pass the
    # top's BUFx2 hold buffers were 9.159% of its cell area against 8%.
    set hold_cells {}
    if {[info exists ::env(ECO_HOLD_CELLS)] && $::env(ECO_HOLD_CELLS) ne ""} {
        set hold_cells [get_lib_cells $::env(ECO_HOLD_CELLS)]
        if {[llength $hold_cells] == 0} {
            utl::error FLW 1139 "ECO_HOLD_CELLS $::env(ECO_HOLD_CELLS) matches no cell"
        }
    }
    if {$repair_hold && [llength $hold_cells] > 0} {
        unset_dont_use $hold_cells
    }
    set hold_before [sta::worst_slack_cmd min]
    for {set pass 1} {$repair_hold && $pass <= 4} {incr pass} {
        repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
        set hold_after [sta::worst_slack_cmd min]
        utl::info FLW 1137 [format "hold pass %d: %.1f ps" $pass [expr {$hold_after * 1e12}]]
        if {$hold_after * 1e12 >= $::env(ECO_HOLD_MARGIN) || $hold_after <= $hold_before} break
        set hold_before $hold_after
    }
    if {[llength $hold_cells] > 0} {
        set_dont_use $hold_cells
    }
    foreach net $held {
        $net setDoNotTouch 0
    }
    # A new cell joins the placement group of a cell it drives, so that the
    # legalizer may put it beside its load inside a region
    set joined 0
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]]} continue
        set out [$inst getFirstOutput]
        if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
        foreach iterm [[$out getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set group [[$iterm getInst] getGroup]
            if {$group ne "NULL"} {
                $group addInst $inst
                incr joined
                break
            }
        }
    }
    utl::info FLW 1154 "$joined new cells joined the group of their load"
    # Only new and resized cells move
    set locked {}
    set kinds [dict create new 0 resized 0]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            dict incr kinds new
        } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
            dict incr kinds resized
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    # The legalizer's reach covers the AXI4-Lite region (70 by 60 um): at the
    # default reach 13 hold buffers beside it found no site (DPL-0036)
    detailed_placement -max_displacement {60 40}
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect
    if {!$placed_spef} {
        estimate_parasitics -placement
    }
    utl::info FLW 1138 "[dict get $kinds new] cells new, [dict get $kinds resized] resized"
    slack_line "repaired, $::env(ECO_CORNER)"
    write_db $::env(ECO_OUT)
    exit
}
read_spef $::env(ECO_SPEF)
read_constraints

# Nets named in the detailed router's violations
set fh [open $::env(ECO_DRC)]
set drc_text [read $fh]
close $fh
set drc_nets [dict create]
set markers 0
foreach line [split $drc_text "\n"] {
    if {[regexp {^violation type:} $line]} {
        incr markers
    }
    if {![regexp {^\s*srcs:(.*)$} $line -> srcs]} continue
    foreach src [regexp -all -inline {\S+} $srcs] {
        if {![regexp {^net:(.+)$} $src -> name]} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco.tcl: $::env(ECO_DRC) names net $name, which is not in the database"
        }
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        dict set drc_nets $name $net
    }
}
utl::info FLW 1133 "$markers violations in [file tail $::env(ECO_DRC)], [dict size $drc_nets] signal nets named"

slack_line "routed, $::env(ECO_CORNER)"
set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
utl::info FLW 1136 "$unrouted signal nets without wires"
set repair_all [expr {$::env(ECO_REPAIR) eq "all"}]
if {[dict size $drc_nets] == 0 && $unrouted == 0 && [sta::worst_slack_cmd min] >= 0 &&
    (!$repair_all || ([sta::worst_slack_cmd max] >= 0 &&
    [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0))} {
    utl::info FLW 1131 "nothing to repair, database written unchanged"
    write_db $::env(ECO_OUT)
    exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Each cell's master and place before the repair, to find what it changed
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
if {$repair_all} {
    repair_design
    repair_timing -setup -setup_margin 0
}
# One hold pass left scan_in[33] at -33 ps after a single buffer in the
# shift session (third pass), so the repair runs again while it gains
set hold_before [sta::worst_slack_cmd min]
for {set pass 1} {$pass <= 4} {incr pass} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
    set hold_after [sta::worst_slack_cmd min]
    utl::info FLW 1137 [format "hold pass %d: %.1f ps" $pass [expr {$hold_after * 1e12}]]
    if {$hold_after * 1e12 >= $::env(ECO_HOLD_MARGIN) || $hold_after <= $hold_before} break
    set hold_before $hold_after
}

# Cells that were there before stay where they are, unless resized
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
# The same reach as the placed sessions: at the default, nine of the fast
# session's hold buffers at the downlink inputs found no site (DPL-0036)
detailed_placement -max_displacement {60 40}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Nets whose pins changed lose their wires
set changed 0
set kinds [dict create new 0 resized 0 moved 0]
set nets [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        dict incr kinds new
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        dict incr kinds resized
    } elseif {[lindex [dict get $before $name] 1] ne [$inst getLocation]} {
        dict incr kinds moved
    } else {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
set nets [dict merge $nets $drc_nets]
foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 1132 "$changed cells changed ([dict get $kinds new] new, [dict get $kinds resized] resized,\
    [dict get $kinds moved] moved); [dict size $nets] nets to route again"
global_route -end_incremental
global_connect

# The slow session leaves its changed nets to the fast one, so that the
# detailed router runs once (each run is a whole round over the die).
if {!$::env(ECO_ROUTE)} {
    utl::info FLW 1135 "changed nets left unrouted for the next session"
    write_db $::env(ECO_OUT)
    exit
}

# The detailed router takes every net that has guides: on the partition,
# with six nets to reroute and every net's guides kept, its track
# assignment took all 204,277 wires of the partition. Only nets without
# wires (rerouted or new) keep their guides, so that the others stand as
# they are.
set kept 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        $net clearGuides
        incr kept
    }
}
utl::info FLW 1134 "$kept routed nets kept as they are"

detailed_route -output_drc [file rootname $::env(ECO_OUT)]_drc.rpt -verbose 1
global_connect
write_db $::env(ECO_OUT)
