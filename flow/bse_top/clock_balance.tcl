# ============================================================================
# clock_balance.tcl : bring the top's port registers to the mean clock arrival
# ============================================================================
# openroad -exit -no_init flow/bse_top/clock_balance.tcl, with BAL_IN (the
# routed database), BAL_SPEF (its extraction, made in a session of its
# own), BAL_OUT, BAL_SDC (the func constraints), BAL_WINDOW_PS, BAL_AIM_PS,
# BAL_LATE_PS,
# MACRO_LIBS, PLATFORM_DIR, PROJECT_ROOT and the routing layers set
# (flow.mk, top-eco). One corner, the slow one (FLOW_CORNER = slow).
#
# The port budgets count from the mean clock arrival over every register of
# core_clk, and each register on a port path must be clocked within 5% of
# the period of that mean (45.2 ps). The sixth pass's tree clocked the
# downlink bus registers in the channel at 0.477 to 0.504 ns against a
# mean of 0.546 ns at SS, and the north ingest registers at 0.638 ns behind
# a BUFx16f that the tree stage had put on a clock net for wire length
# (runs/top_route.rst). Here:
#   1. leaves fed by a buffer that a repair put on the clock network
#      (max_length*) move to the nearest level-5 net when it is nearer;
#   2. each leaf buffer whose port registers arrive more than
#      BAL_WINDOW_PS before the mean gets BUFx2 stages in front of it,
#      one at a time, until their mean is within BAL_AIM_PS of the mean,
#      at most four stages a leaf; the mean is taken again each round;
#   3. leaves later than the mean by BAL_LATE_PS get a buffer halfway along
#      their input wire.
# Registers on one leaf move together, so paths inside a leaf keep their
# skew; the repair sessions that follow (eco.tcl) see the new arrivals.
# Changed nets lose their wires and get new guides from incremental global
# routing; the detailed router of the last ECO session routes them.
#
# BAL_ESTIMATE = 1 makes a session of its own that writes BAL_SPEF from a
# global route's estimate and reports the port registers' arrivals: on the
# tree stage's placed database, ahead of the repair sessions (flow.mk,
# top-cts), the design is first routed globally as the flow's global
# routing step does (CUGR, the platform's layer settings); a database of
# the global routing stage is reported with its own routes. With that
# estimate loaded, the first inserted stage stopped the session (EST-0104,
# inconsistent parasitics state), so the balance itself reads the SPEF in
# the next session, as on the routed database. A database without wires
# gets no incremental routing: the global routing stage routes it whole.
foreach name {BAL_IN BAL_SPEF BAL_OUT BAL_SDC BAL_WINDOW_PS BAL_AIM_PS BAL_LATE_PS MACRO_LIBS PLATFORM_DIR PROJECT_ROOT
              MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![info exists ::env($name)]} {
        error "clock_balance.tcl: $name is not set"
    }
}
set ::env(FLOW_CORNER) slow
source $::env(PROJECT_ROOT)/flow/read_corner.tcl
read_db $::env(BAL_IN)
source $::env(PROJECT_ROOT)/flow/setup.tcl
set ::clock_tree_built 1
set ::flow_one_corner 1
read_sdc $::env(BAL_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
if {[info exists ::env(BAL_ESTIMATE)] && $::env(BAL_ESTIMATE)} {
    if {![info exists ::env(GLOBAL_ROUTE_ARGS)] || ![info exists ::env(MIN_CLK_ROUTING_LAYER)]} {
        error "clock_balance.tcl: GLOBAL_ROUTE_ARGS and MIN_CLK_ROUTING_LAYER are needed for BAL_ESTIMATE"
    }
    source $::env(PLATFORM_DIR)/fastroute.tcl
    # A database of the global routing stage keeps its routes
    if {![grt::have_routes]} {
        pin_access
        global_route {*}$::env(GLOBAL_ROUTE_ARGS)
    }
    if {![grt::have_routes]} {
        error "clock_balance.tcl: global routing left no routes"
    }
    estimate_parasitics -global_routing -spef_file $::env(BAL_SPEF)
} else {
    read_spef $::env(BAL_SPEF)
}
# A database without wires (the tree stage's) gets no incremental routing
set placed_db 1
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set placed_db 0
        break
    }
}
set window [expr {$::env(BAL_WINDOW_PS) * 1e-12}]
set aim [expr {$::env(BAL_AIM_PS) * 1e-12}]
set stage_master BUFx2_ASAP7_75t_R
if {[[ord::get_db] findMaster $stage_master] eq "NULL"} {
    error "clock_balance.tcl: no master $stage_master"
}

proc db_inst {name} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        error "clock_balance.tcl: no instance $name in the database"
    }
    return $inst
}

# Clock pins of every core_clk register, and of the port registers: those
# that an input's data reaches, or that drive an output. The resets are
# timed by set_max_delay alone and have no port budget.
set clock_pins [get_pins [all_registers -clock core_clk -clock_pins -edge_triggered]]
if {[llength $clock_pins] == 0} {
    error "clock_balance.tcl: no register of core_clk"
}
set core_clock_pins [dict create]
foreach pin $clock_pins {
    dict set core_clock_pins [get_full_name $pin] 1
}
set port_regs [dict create]
foreach port [get_ports *] {
    set name [get_full_name $port]
    set dir [get_property $port direction]
    if {$dir ni {input output}} continue
    if {$name in {core_clk scan_clk s_axil_aclk core_rst_n s_axil_aresetn}} continue
    if {$dir eq "input"} {
        set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
        set pins [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin [get_pins -quiet $pins] {
        set inst_name [file dirname [get_full_name $pin]]
        if {$inst_name eq "." || ![dict exists $core_clock_pins $inst_name/CLK]} continue
        set inst [db_inst $inst_name]
        set clk [$inst findITerm CLK]
        if {$clk eq "NULL"} continue
        dict set port_regs $inst_name [list $clk [sta::find_pin [string map {[ \\[ ] \\]} $inst_name]/CLK]]
    }
}
utl::info FLW 1170 "[llength $clock_pins] registers of core_clk, [dict size $port_regs] port registers"

# A clock pin's arrival is the middle of its early and late arrivals (the
# derates of the constraints put them 5% either side), in seconds
proc arrival {pin} {
    return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) * 0.5e-12}]
}
proc mean_arrival {} {
    set sum 0.0
    foreach pin $::clock_pins {
        set sum [expr {$sum + [arrival $pin]}]
    }
    return [expr {$sum / [llength $::clock_pins]}]
}
# Port registers of each leaf buffer (the driver of their clock net)
proc leaves {} {
    set result [dict create]
    foreach {name pins} $::port_regs {
        lassign $pins clk pin
        set driver NULL
        foreach iterm [[$clk getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            error "clock_balance.tcl: the clock net of $name has no driver"
        }
        dict lappend result [$driver getName] $pin
    }
    return $result
}
proc report_ports {label} {
    set mean [mean_arrival]
    set low 0
    set high 0
    set lo 1.0
    set hi 0.0
    foreach {name pins} $::port_regs {
        set a [arrival [lindex $pins 1]]
        if {$a < $mean - 0.0452e-9} { incr low }
        if {$a > $mean + 0.0452e-9} { incr high }
        set lo [expr {min($lo, $a)}]
        set hi [expr {max($hi, $a)}]
    }
    utl::info FLW 1171 [format "%s: mean %.1f ps, port registers %.1f to %.1f ps, %d early and %d late by over 45.2 ps" \
        $label [expr {$mean * 1e12}] [expr {$lo * 1e12}] [expr {$hi * 1e12}] $low $high]
}
report_ports "before"
if {[info exists ::env(BAL_ESTIMATE)] && $::env(BAL_ESTIMATE)} {
    exit
}

if {!$placed_db} {
    global_route -start_incremental
}
set changed_nets [dict create]
set new_insts {}
set count 0

# 0. Feed buffers for clock gates far from their tree net's driver
# post_cts.tcl lifts each clock gate up the tree (CLOCK_GATE_LEVELS), but
# the gate stays where placement put it, so the tree net at that level
# carries the whole wire to it. On the eighth pass's tree the lite_clk
# gate, 220 um from clkbuf_1_1_0, put 40 fF on clknet_1_1_0 (9 fF on its
# twin clknet_1_0_0), and every leaf of the east half stood 25 to 45 ps
# behind the west's: the balance then staged the west and the north-east
# leaves stayed late (runs/top_route.rst). Each gate in BAL_FEED_GATES
# farther than 40 um from its net's driver gets a BUFx24 beside that
# driver, which takes the wire; the gate's subtree comes one buffer later.
if {[info exists ::env(BAL_FEED_GATES)]} {
    foreach gate_name $::env(BAL_FEED_GATES) {
        set gate [$block findInst $gate_name]
        if {$gate eq "NULL"} {
            error "clock_balance.tcl: no clock gate $gate_name"
        }
        set clk [$gate findITerm CLK]
        set net [$clk getNet]
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            error "clock_balance.tcl: the clock net of $gate_name has no driver"
        }
        if {[string match clkfeed_* [$driver getName]]} continue
        set dloc [$driver getLocation]
        set gloc [$gate getLocation]
        set distance [expr {(abs([lindex $dloc 0] - [lindex $gloc 0]) + abs([lindex $dloc 1] - [lindex $gloc 1])) / 1000.0}]
        if {$distance <= 40.0} continue
        incr count
        set new [insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -load_pins [get_pins "$gate_name/CLK"] \
            -location [list [expr {[lindex $dloc 0] / 1000.0}] [expr {[lindex $dloc 1] / 1000.0}]] \
            -buffer_name clkfeed_$count -net_name clkfeed_net_$count]
        if {![string match *dbInst* $new]} {
            set new [sta::sta_to_db_inst $new]
        }
        if {$new eq "NULL" || $new eq ""} {
            error "clock_balance.tcl: insert_buffer made no buffer ahead of $gate_name"
        }
        lappend new_insts $new
        foreach iterm [$new getITerms] {
            set fed [$iterm getNet]
            if {$fed ne "NULL" && ![$fed isSpecial] && [$fed getSigType] ni {POWER GROUND}} {
                $fed setSigType CLOCK
                dict set changed_nets [$fed getName] $fed
            }
        }
        utl::info FLW 1177 [format "%s: BUFx24 beside %s on %s, %.0f um from the gate" \
            $gate_name [$driver getName] [$net getName] $distance]
    }
}

# 1. Leaves behind a repair buffer
# The tree stage puts a BUFx16f (max_length*) on a level-5 clock net, and
# leaves 100 um from it stood 90 ps past the mean. Each such leaf is moved
# to the nearest level-5 net that no repair buffer feeds.
set level5 {}
foreach inst [$block getInsts] {
    if {[string match {clkbuf_5_*} [$inst getName]]} {
        lappend level5 $inst
    }
}
foreach inst [$block getInsts] {
    if {![string match max_length* [$inst getName]]} continue
    set out [[$inst getFirstOutput] getNet]
    if {[$out getSigType] ne "CLOCK"} continue
    set source [$inst getLocation]
    foreach iterm [$out getITerms] {
        if {![$iterm isInputSignal]} continue
        set leaf [$iterm getInst]
        set loc [$leaf getLocation]
        set here [expr {abs([lindex $loc 0] - [lindex $source 0]) + abs([lindex $loc 1] - [lindex $source 1])}]
        set best NULL
        set best_distance $here
        foreach parent $level5 {
            set ploc [$parent getLocation]
            set distance [expr {abs([lindex $loc 0] - [lindex $ploc 0]) + abs([lindex $loc 1] - [lindex $ploc 1])}]
            if {$distance < $best_distance} {
                set best $parent
                set best_distance $distance
            }
        }
        if {$best eq "NULL"} continue
        set net [[$best getFirstOutput] getNet]
        $iterm disconnect
        $iterm connect $net
        dict set changed_nets [$net getName] $net
        dict set changed_nets [$out getName] $out
        utl::info FLW 1172 [format "%s moved from %s (%.0f um) to %s (%.0f um)" [$leaf getName] [$inst getName] \
            [expr {$here / 1000.0}] [$best getName] [expr {$best_distance / 1000.0}]]
    }
}
report_ports "leaves moved"
# BAL_PREPARE = 1 ends the session here: steps 0 and 1 change the tree
# above the leaves, which the session's own estimate no longer describes,
# so the stages follow in sessions of their own on a new estimate.
set prepare [expr {[info exists ::env(BAL_PREPARE)] && $::env(BAL_PREPARE)}]

if {!$prepare} {
# 1b. Stages of an earlier session ahead of leaves that are now late
# A stage's input wire is the old leaf wire, whose parasitics the session's
# SPEF ties to the leaf's pin: once the stage stands there, that wire's
# delay is no longer counted, and the leaf reads early by it. On the eighth
# pass the north ingest leaves took three or four stages in one session
# and stood 57 ps past the mean at global route (runs/top_route.rst). So
# the sessions run again on new estimates (flow.mk, BAL_ROUNDS and
# BAL_STAGES per session), and a leaf past the mean by more than the aim
# loses the stage next to it.
set rounds [expr {[info exists ::env(BAL_ROUNDS)] ? $::env(BAL_ROUNDS) : 3}]
set max_stages [expr {[info exists ::env(BAL_STAGES)] ? $::env(BAL_STAGES) : 4}]
set mean [mean_arrival]
set removed 0
dict for {leaf pins} [leaves] {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [arrival $pin]}]
    }
    if {$sum / [llength $pins] <= $mean + $aim} continue
    set inst [$block findInst $leaf]
    set in_net [[$inst findITerm A] getNet]
    set stage NULL
    foreach iterm [$in_net getITerms] {
        if {[$iterm isOutputSignal] && [string match clkbal_* [[$iterm getInst] getName]] &&
            [[[$iterm getInst] getMaster] getName] eq $stage_master} {
            set stage [$iterm getInst]
        }
    }
    if {$stage eq "NULL" || [llength [$in_net getITerms]] != 2} continue
    set feed [[$stage findITerm A] getNet]
    [$inst findITerm A] disconnect
    [$stage findITerm A] disconnect
    [$stage findITerm Y] disconnect
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $in_net
    [$inst findITerm A] connect $feed
    dict set changed_nets [$feed getName] $feed
    incr removed
}
utl::info FLW 1176 "$removed stages removed ahead of late leaves"
report_ports "late stages removed"

# 2. Delay stages ahead of early leaves
for {set round 1} {$round <= $rounds} {incr round} {
    set mean [mean_arrival]
    set added 0
    dict for {leaf pins} [leaves] {
        set sum 0.0
        set latest 0.0
        foreach pin $pins {
            set a [arrival $pin]
            set sum [expr {$sum + $a}]
            set latest [expr {max($latest, $a)}]
        }
        set leaf_mean [expr {$sum / [llength $pins]}]
        if {$round == 1 && $leaf_mean > $mean - $window} continue
        set inst [$block findInst $leaf]
        set stages 0
        while {$leaf_mean < $mean - $aim && $stages < $max_stages} {
            # A stage that would put the leaf's latest port register past the
            # mean by more than the aim is not added
            set in_pin [$inst findITerm A]
            if {$in_pin eq "NULL"} {
                error "clock_balance.tcl: leaf $leaf has no pin A"
            }
            set loc [$inst getLocation]
            set x [expr {[lindex $loc 0] / 1000.0}]
            set y [expr {[lindex $loc 1] / 1000.0}]
            incr count
            set name clkbal_$count
            set new [insert_buffer -buffer_cell $stage_master -load_pins [get_pins "$leaf/A"] \
                -location [list $x $y] -buffer_name $name -net_name clkbal_net_$count]
            if {![string match *dbInst* $new]} {
                set new [sta::sta_to_db_inst $new]
            }
            if {$new eq "NULL" || $new eq ""} {
                error "clock_balance.tcl: insert_buffer made no buffer ahead of $leaf"
            }
            lappend new_insts $new
            foreach iterm [$new getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                    $net setSigType CLOCK
                    dict set changed_nets [$net getName] $net
                }
            }
            incr stages
            incr added
            set sum 0.0
            set latest 0.0
            foreach pin $pins {
                set a [arrival $pin]
                set sum [expr {$sum + $a}]
                set latest [expr {max($latest, $a)}]
            }
            set leaf_mean [expr {$sum / [llength $pins]}]
            if {$latest > $mean + $aim} break
        }
        if {$stages > 0} {
            utl::info FLW 1173 [format "round %d: %s, %d port registers, %d stages, mean now %.1f ps against %.1f ps" \
                $round $leaf [llength $pins] $stages [expr {$leaf_mean * 1e12}] [expr {$mean * 1e12}]]
        }
    }
    report_ports "round $round, $added stages"
    if {$added == 0} break
}

# 3. Late leaves at the end of long wires
# Their input wire's delay does not shrink at the fast corner as the cells'
# does, so they stand further past the mean there (sixth pass: 53 ps at FF
# against 44 ps at SS). Leaves of one parent net that are late by more than
# BAL_LATE_PS, and over 40 um from it, get a BUFx24 halfway along their
# wire, which splits its RC. A split counted on the session's own estimate
# drops the wire ahead of the new buffer: in the scratch sessions of the
# eighth pass, four splits read 24 late leaves mended and the next
# estimate put the same leaves 54 ps past the mean (runs/top_route.rst).
# BAL_SPLIT = 0 leaves this step out.
set late_master BUFx24_ASAP7_75t_L
set mean [mean_arrival]
set late_groups [dict create]
set split [expr {![info exists ::env(BAL_SPLIT)] || $::env(BAL_SPLIT)}]
dict for {leaf pins} [leaves] {
    if {!$split} break
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [arrival $pin]}]
    }
    if {$sum / [llength $pins] < $mean + $::env(BAL_LATE_PS) * 1e-12} continue
    set inst [$block findInst $leaf]
    set in_net [[$inst findITerm A] getNet]
    set far 0
    foreach iterm [$in_net getITerms] {
        # a leaf already behind a balance buffer is left as it is
        if {[$iterm isOutputSignal] && ![string match clkbal_* [[$iterm getInst] getName]]} {
            set drv [[$iterm getInst] getLocation]
            set loc [$inst getLocation]
            set far [expr {abs([lindex $loc 0] - [lindex $drv 0]) + abs([lindex $loc 1] - [lindex $drv 1]) > 40000}]
        }
    }
    if {$far} {
        dict lappend late_groups [$in_net getName] $inst
    }
}
dict for {net_name insts} $late_groups {
    set net [$block findNet $net_name]
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL"} continue
    set x 0.0
    set y 0.0
    set load_pins {}
    foreach inst $insts {
        set loc [$inst getLocation]
        set x [expr {$x + [lindex $loc 0]}]
        set y [expr {$y + [lindex $loc 1]}]
        lappend load_pins [get_pins "[$inst getName]/A"]
    }
    set drv [$driver getLocation]
    set x [expr {([lindex $drv 0] + $x / [llength $insts]) / 2000.0}]
    set y [expr {([lindex $drv 1] + $y / [llength $insts]) / 2000.0}]
    incr count
    set new [insert_buffer -buffer_cell $late_master -load_pins $load_pins -net [get_nets $net_name] \
        -location [list $x $y] -buffer_name clkbal_$count -net_name clkbal_net_$count]
    if {![string match *dbInst* $new]} {
        set new [sta::sta_to_db_inst $new]
    }
    if {$new eq "NULL" || $new eq ""} {
        error "clock_balance.tcl: insert_buffer made no buffer on $net_name"
    }
    lappend new_insts $new
    foreach iterm [$new getITerms] {
        set buffered [$iterm getNet]
        if {$buffered ne "NULL" && ![$buffered isSpecial] && [$buffered getSigType] ni {POWER GROUND}} {
            $buffered setSigType CLOCK
            dict set changed_nets [$buffered getName] $buffered
        }
    }
    utl::info FLW 1175 [format "%s: BUFx24 at (%.1f, %.1f) um ahead of %d late leaves" \
        $net_name $x $y [llength $insts]]
}
report_ports "late leaves split"

}

# Only the new stages move; the others are held where they are
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach net [dict values $changed_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
if {$placed_db} {
    utl::info FLW 1174 "[llength $new_insts] delay stages added; [dict size $changed_nets] nets changed"
} else {
    utl::info FLW 1174 "[llength $new_insts] delay stages added; [dict size $changed_nets] nets to route again"
    global_route -end_incremental
}
global_connect
report_ports "after"
write_db $::env(BAL_OUT)
