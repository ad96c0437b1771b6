# ============================================================================
# bse_top_eco.tcl : hold and slew ECO on the routed top
# ============================================================================

foreach name {ECO_STEP ECO_IN PLATFORM_DIR PROJECT_ROOT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "bse_top_eco: $name is not set"
    }
}
if {$::env(ECO_STEP) ni {extract apply}} {
    error "bse_top_eco: ECO_STEP is $::env(ECO_STEP), not extract or apply"
}
set required [dict create \
    extract {ECO_SPEF ECO_NETLIST} \
    apply   {ECO_SPEF ECO_FINDINGS ECO_OUT ECO_VIEW_MARGIN_PS ECO_FLAT_MARGIN_PS ECO_SETUP_MARGIN_PS
             ECO_REPEATER ECO_ROUTE_ROUNDS MACRO_LIBS MIN_ROUTING_LAYER MAX_ROUTING_LAYER}]
foreach name [dict get $required $::env(ECO_STEP)] {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "bse_top_eco: $name is not set"
    }
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# The technology LEF gives the cuts no resistance, so the extraction takes
# the platform's via figures (setRC.tcl, kOhm) as the sign-off extraction
# does. The netlist goes with it for the timing sessions.
if {$::env(ECO_STEP) eq "extract"} {
    read_db $::env(ECO_IN)
    set fh [open $::env(PLATFORM_DIR)/setRC.tcl]
    set vias 0
    foreach line [split [read $fh] "\n"] {
        if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
            set layer [[ord::get_db_tech] findLayer $via]
            if {$layer eq "NULL"} {
                error "bse_top_eco: setRC.tcl names via layer $via, which the technology lacks"
            }
            $layer setResistance [expr {$kohm * 1000.0}]
            incr vias
        }
    }
    close $fh
    if {$vias == 0} {
        error "bse_top_eco: no via resistance found in setRC.tcl"
    }
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(ECO_SPEF)
    write_verilog $::env(ECO_NETLIST)
    exit
}

# ----------------------------------------------------------------------------
# Design at the slow corner, functional mode
# ----------------------------------------------------------------------------
# Setup is judged at SS only, so each delay cell is charged against the
# slack of its pin in this session
set ::env(FLOW_CORNER) slow
source $::env(PROJECT_ROOT)/flow/read_corner.tcl
read_db $::env(ECO_IN)
source $::env(PROJECT_ROOT)/flow/setup.tcl
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/bse_top_func.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc ps {time} {
    return [format %.1f [expr {$time * 1e12}]]
}
proc slack_line {label} {
    utl::info FLW 1301 [format "%s: setup %.1f ps, hold %.1f ps, %d cells" $label \
        [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
        [llength [[ord::get_db_block] getInsts]]]
}
slack_line "start, func SS"

# Each cell's master and place before the ECO
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ----------------------------------------------------------------------------
# Findings of the timing sessions (eco/bse_top_timing.tcl)
# ----------------------------------------------------------------------------
# Files are named KIND_MODE_CORNER.tsv, KIND view or flat. A hold row names
# the top-level pin (or the top driver and its partition) and its slack; a
# slew row names a pin over the findings' slew limit.
set needs [dict create]
set slews [dict create]
set files [lsort [glob -nocomplain -directory $::env(ECO_FINDINGS) *.tsv]]
if {[llength $files] == 0} {
    error "bse_top_eco: no findings in $::env(ECO_FINDINGS)"
}
foreach file $files {
    if {![regexp {^(view|flat)_(func|bist|shift|capture)_(SS|TT|FF)\.tsv$} [file tail $file] -> kind mode corner]} {
        error "bse_top_eco: findings file [file tail $file] is not named KIND_MODE_CORNER.tsv"
    }
    set margin [expr {$kind eq "view" ? $::env(ECO_VIEW_MARGIN_PS) : $::env(ECO_FLAT_MARGIN_PS)}]
    set fh [open $file]
    set lines [split [string trim [read $fh]] "\n"]
    close $fh
    if {[lindex $lines end] ne "end"} {
        error "bse_top_eco: [file tail $file] is incomplete"
    }
    foreach line $lines {
        set fields [split $line \t]
        switch [lindex $fields 0] {
            hold {
                lassign $fields - pin panel slack
                set key [list $pin $panel]
                set need [expr {$margin - $slack}]
                if {![dict exists $needs $key $corner] || [dict get $needs $key $corner] < $need} {
                    dict set needs $key $corner $need
                }
            }
            slew {
                lassign $fields - pin slew
                if {![dict exists $slews $pin] || [dict get $slews $pin] < $slew} {
                    dict set slews $pin $slew
                }
            }
            unmapped {
                utl::warn FLW 1302 "[file tail $file]: [lindex $fields 1] has no top-level pin ahead of it, left as it is"
            }
            worst - count - end {}
            default {
                error "bse_top_eco: unparsed line in [file tail $file]: $line"
            }
        }
    }
}
utl::info FLW 1303 "[llength $files] findings files, [dict size $needs] pins short of hold, [dict size $slews] pins over the slew limit"
if {[dict size $needs] == 0 && [dict size $slews] == 0} {
    utl::info FLW 1317 "nothing to repair, database written unchanged"
    write_db $::env(ECO_OUT)
    exit
}

# The top-level input pin of a finding: a cell pin, or the pin of a
# partition on the net of the named top driver (a cell pin or a port)
proc load_iterms {key} {
    set block [ord::get_db_block]
    lassign $key pin panel
    if {$panel eq "-"} {
        set sta_pin [get_pins -quiet $pin]
        if {$sta_pin eq ""} {
            return {}
        }
        return [list [sta::sta_to_db_pin $sta_pin]]
    }
    set sta_driver [get_pins -quiet $pin]
    if {$sta_driver ne ""} {
        set net [[sta::sta_to_db_pin $sta_driver] getNet]
    } else {
        set bterm [$block findBTerm $pin]
        if {$bterm eq "NULL"} {
            return {}
        }
        set net [$bterm getNet]
    }
    set found {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getName] eq $panel && [$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

proc iterm_point {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend partitions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc in_macro {x y} {
    global partitions dbu
    set halo [expr {$dbu / 2}]
    foreach box $partitions {
        lassign $box xl yl xh yh
        if {$x > $xl - $halo && $x < $xh + $halo && $y > $yl - $halo && $y < $yh + $halo} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Incremental global routing
# ----------------------------------------------------------------------------
# The global router takes only the nets that change after its start, so it
# starts ahead of every edit: on the first run of this ECO it started after
# them, and six repeaters that the legalizer left in place kept their output
# nets without guides or wires.
set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lappend fillers [[$inst getMaster] getName]
    }
}
set fillers [lsort -unique $fillers]
if {[llength $fillers] == 0} {
    error "bse_top_eco: the start database has no filler cells"
}
remove_fillers
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# ----------------------------------------------------------------------------
# Slew: repeaters at the middle of long routes
# ----------------------------------------------------------------------------
# The pins over the limit sit at the far end of routes of 150 to 230 um,
# most of them on M3 along the core's margin or a channel, so a larger
# driver does not help. A repeater goes on the route itself, half way along
# its length from the driver to that pin, at the nearest point of the route
# outside the partitions. A driver output over the limit is upsized instead.
# Pins of the partitions are left out: sign-off judges slew at cell pins,
# and their nets are broadcasts that want a buffer tree, not one repeater.
proc wire_graph {net} {
    set wire [$net getWire]
    set edges [dict create]
    if {$wire eq "NULL"} {
        return $edges
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous ""
    set segments {}
    set nodes [dict create]
    while {1} {
        set op [$decoder next]
        # PATH, JUNCTION, SHORT, VWIRE begin a new path; POINT, POINT_EXT
        # extend it; END_DECODE ends
        if {$op == 12} break
        if {$op in {0 1 2 3}} {
            set previous ""
        } elseif {$op in {4 5}} {
            set point [lrange [$decoder getPoint] 0 1]
            dict set nodes $point 1
            if {$previous ne "" && $point ne $previous} {
                lappend segments [list $previous $point]
            }
            set previous $point
        }
    }
    # A branch may join a segment between its ends: such segments are split
    # at every node on them, so that the route is one tree
    foreach segment $segments {
        lassign $segment a b
        lassign $a ax ay
        lassign $b bx by
        set inner {}
        foreach node [dict keys $nodes] {
            lassign $node x y
            if {$node eq $a || $node eq $b} continue
            if {$ax == $bx && $x == $ax && $y > min($ay, $by) && $y < max($ay, $by)} {
                lappend inner [list [expr {abs($y - $ay)}] $node]
            } elseif {$ay == $by && $y == $ay && $x > min($ax, $bx) && $x < max($ax, $bx)} {
                lappend inner [list [expr {abs($x - $ax)}] $node]
            }
        }
        set chain [list $a]
        foreach entry [lsort -real -index 0 $inner] {
            lappend chain [lindex $entry 1]
        }
        lappend chain $b
        foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
            dict lappend edges $from $to
            dict lappend edges $to $from
        }
    }
    return $edges
}

proc nearest_node {edges x y} {
    set best ""
    set best_distance 1e18
    foreach node [dict keys $edges] {
        lassign $node nx ny
        set distance [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$distance < $best_distance} {
            set best $node
            set best_distance $distance
        }
    }
    return $best
}

# The route from one node to another as a list of nodes (breadth first on
# a tree), empty when they are not joined
proc route_between {edges from to} {
    set parent [dict create $from ""]
    set queue [list $from]
    while {[llength $queue] > 0} {
        set queue [lassign $queue node]
        if {$node eq $to} break
        foreach next [dict get $edges $node] {
            if {![dict exists $parent $next]} {
                dict set parent $next $node
                lappend queue $next
            }
        }
    }
    if {![dict exists $parent $to]} {
        return {}
    }
    set route [list $to]
    set node $to
    while {[dict get $parent $node] ne ""} {
        set node [dict get $parent $node]
        set route [linsert $route 0 $node]
    }
    return $route
}

# Points every micron along the route, with their distance from its start
proc route_points {route} {
    global dbu
    set points {}
    set travelled 0.0
    foreach a [lrange $route 0 end-1] b [lrange $route 1 end] {
        lassign $a ax ay
        lassign $b bx by
        set length [expr {abs($bx - $ax) + abs($by - $ay)}]
        set steps [expr {max(1, int($length / $dbu))}]
        for {set i 0} {$i < $steps} {incr i} {
            set x [expr {$ax + ($bx - $ax) * $i / double($steps)}]
            set y [expr {$ay + ($by - $ay) * $i / double($steps)}]
            lappend points [list [expr {int($x)}] [expr {int($y)}] [expr {$travelled + $length * $i / double($steps)}]]
        }
        set travelled [expr {$travelled + $length}]
    }
    lappend points [list {*}[lindex $route end] $travelled]
    return [list $points $travelled]
}

# The smallest cell of a master's family with at least FACTOR times its
# drive, empty when there is none
proc larger_master {master factor} {
    if {![regexp {^([A-Za-z0-9]+?)x([0-9]+)f?_(ASAP7_75t_[A-Z]+)$} $master -> family size library]} {
        return ""
    }
    set larger ""
    set larger_size 0
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            if {[regexp "^${family}x(\[0-9\]+)f?_$library\$" [$candidate getName] -> drive]
                && $drive >= $factor * $size && ($larger eq "" || $drive < $larger_size)} {
                set larger $candidate
                set larger_size $drive
            }
        }
    }
    return $larger
}

set repeater_master [get_lib_cells $::env(ECO_REPEATER)]
if {[llength $repeater_master] != 1} {
    error "bse_top_eco: ECO_REPEATER $::env(ECO_REPEATER) matches [llength $repeater_master] cells"
}
set counts [dict create repeaters 0 upsized 0 partition_pins 0 hold 0 hold_skipped 0 slew_skipped 0]
set next_repeater 0
foreach pin_name [lsort [dict keys $slews]] {
    set sta_pin [get_pins -quiet $pin_name]
    if {$sta_pin eq ""} {
        utl::warn FLW 1304 "slew pin $pin_name not found"
        dict incr counts slew_skipped
        continue
    }
    set iterm [sta::sta_to_db_pin $sta_pin]
    set net [$iterm getNet]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        dict incr counts partition_pins
        continue
    }
    if {[$iterm isOutputSignal]} {
        # A driver over the limit: the next cell of its family at twice the
        # drive or more
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set larger [larger_master $master 2]
        if {$larger eq ""} {
            utl::warn FLW 1305 "$pin_name: no larger cell for $master"
            dict incr counts slew_skipped
            continue
        }
        $inst swapMaster $larger
        utl::info FLW 1306 "$pin_name: [$inst getName] $master to [$larger getName]"
        dict incr counts upsized
        continue
    }
    set driver ""
    foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
            set driver $candidate
        }
    }
    if {$driver eq ""} {
        utl::warn FLW 1307 "$pin_name: [$net getName] has no driving cell"
        dict incr counts slew_skipped
        continue
    }
    set edges [wire_graph $net]
    set route {}
    if {[dict size $edges] > 0} {
        set route [route_between $edges [nearest_node $edges {*}[iterm_point $driver]] \
                       [nearest_node $edges {*}[iterm_point $iterm]]]
    }
    if {[llength $route] < 2} {
        utl::warn FLW 1308 "$pin_name: no route from its driver on [$net getName]"
        dict incr counts slew_skipped
        continue
    }
    lassign [route_points $route] points length
    set place ""
    set best 1e18
    foreach point $points {
        lassign $point x y travelled
        if {[in_macro $x $y]} continue
        set off [expr {abs($travelled - $length / 2.0)}]
        if {$off < $best} {
            set best $off
            set place [list $x $y]
        }
    }
    if {$place eq "" || $best > $length / 4.0} {
        # The route crosses a partition, where no cell can stand: a driver
        # below x12 is made at least three times larger
        set inst [$driver getInst]
        set larger [larger_master [[$inst getMaster] getName] 3]
        if {$larger eq "" || ![regexp {x([0-9]+)f?_} [[$inst getMaster] getName] -> drive] || $drive >= 12} {
            utl::warn FLW 1309 "$pin_name: no point outside the partitions near the middle of its route"
            dict incr counts slew_skipped
            continue
        }
        set master [[$inst getMaster] getName]
        $inst swapMaster $larger
        utl::info FLW 1306 "$pin_name: [$inst getName] $master to [$larger getName] (its route crosses a partition)"
        dict incr counts upsized
        continue
    }
    while {[$block findInst eco_repeater$next_repeater] ne "NULL"} {
        incr next_repeater
    }
    lassign $place x y
    insert_buffer -buffer_cell $repeater_master -load_pins [list $sta_pin] \
        -buffer_name eco_repeater$next_repeater -net_name eco_repeater_net$next_repeater \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    utl::info FLW 1310 [format "%s: eco_repeater%d at (%.1f, %.1f) um, %.1f um along a route of %.1f um" \
        $pin_name $next_repeater [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
        [expr {($length / 2.0 + $best) / $dbu}] [expr {$length / double($dbu)}]]
    incr next_repeater
    dict incr counts repeaters
}

# ----------------------------------------------------------------------------
# Hold: one delay cell on the branch of each short pin
# ----------------------------------------------------------------------------
# A delay cell ahead of the short pin delays that pin alone, never a branch
# that another endpoint shares. It is the smallest HB cell whose delay at
# every corner covers that corner's shortfall, and whose delay at SS leaves
# ECO_SETUP_MARGIN_PS of the pin's setup slack. Delays are the kit's RVT
# tables at 10 ps of input slew, the hold figures at 0.72 fF of load and
# the setup figures at 1.44 fF with 5 ps for the wire.
set delay_cells {
    HB1xp67_ASAP7_75t_R {FF 14 TT 19 SS 28} 41
    HB2xp67_ASAP7_75t_R {FF 21 TT 29 SS 42} 55
    HB3xp67_ASAP7_75t_R {FF 29 TT 39 SS 57} 72
    HB4xp67_ASAP7_75t_R {FF 37 TT 51 SS 74} 90
}
set next_hold 0
foreach inst [$block getInsts] {
    if {[regexp {(?:^|/)hold([0-9]+)$} [$inst getName] -> index] && $index >= $next_hold} {
        set next_hold [expr {$index + 1}]
    }
}
set done [dict create]
foreach key [lsort [dict keys $needs]] {
    set shortfall [dict get $needs $key]
    set iterms [load_iterms $key]
    if {[llength $iterms] == 0} {
        utl::warn FLW 1311 "hold pin [join $key { in }] not found"
        dict incr counts hold_skipped
        continue
    }
    foreach iterm $iterms {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[dict exists $done $name]} {
            # the same pin from another finding: the largest shortfall counts
            set merged [dict get $done $name]
            foreach {corner need} $shortfall {
                if {![dict exists $merged $corner] || [dict get $merged $corner] < $need} {
                    dict set merged $corner $need
                }
            }
            dict set done $name $merged
        } else {
            dict set done $name $shortfall
        }
    }
}
foreach name [lsort [dict keys $done]] {
    set shortfall [dict get $done $name]
    set sta_pin [get_pins $name]
    # slack_max is in the user's unit (ps), and very large or INF where no
    # setup path ends
    set slack [get_property $sta_pin slack_max]
    if {![string is double -strict $slack] || $slack > 1e6} {
        set slack 1e6
    } else {
        set slack [expr {[sta::time_ui_sta $slack] * 1e12}]
    }
    set budget [expr {$slack - $::env(ECO_SETUP_MARGIN_PS)}]
    set chosen ""
    foreach {cell delays cost} $delay_cells {
        set covers 1
        foreach {corner need} $shortfall {
            if {[dict get $delays $corner] < $need} {
                set covers 0
            }
        }
        if {$covers && $cost <= $budget} {
            set chosen $cell
            break
        }
    }
    set text [join [lmap {corner need} $shortfall {format "%s %.1f" $corner $need}] ", "]
    if {$chosen eq ""} {
        utl::warn FLW 1312 [format "%s: short by %s ps, setup slack %.1f ps, no delay cell fits" $name $text \
            [expr {$budget + $::env(ECO_SETUP_MARGIN_PS)}]]
        dict incr counts hold_skipped
        continue
    }
    set iterm [sta::sta_to_db_pin $sta_pin]
    lassign [iterm_point $iterm] x y
    insert_buffer -buffer_cell [get_lib_cells $chosen] -load_pins [list $sta_pin] \
        -buffer_name hold$next_hold -net_name hold_net$next_hold \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    utl::info FLW 1313 [format "%s: hold%d %s, short by %s ps, setup slack %.1f ps" $name $next_hold $chosen $text \
        [expr {$budget + $::env(ECO_SETUP_MARGIN_PS)}]]
    incr next_hold
    dict incr counts hold
}
utl::info FLW 1314 "[dict get $counts repeaters] repeaters, [dict get $counts upsized] drivers upsized,\
    [dict get $counts slew_skipped] slew pins left, [dict get $counts partition_pins] partition pins not treated;\
    [dict get $counts hold] delay cells,\
    [dict get $counts hold_skipped] hold pins left"
if {[dict get $counts repeaters] + [dict get $counts upsized] + [dict get $counts hold] == 0} {
    utl::info FLW 1317 "nothing changed, database written unchanged"
    write_db $::env(ECO_OUT)
    exit
}

# ----------------------------------------------------------------------------
# Placement of the new and resized cells
# ----------------------------------------------------------------------------
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# The reach of the tree stage's sessions, which covers the channels
detailed_placement -max_displacement {60 40}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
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
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 1315 "[dict get $kinds new] cells new, [dict get $kinds resized] resized,\
    [dict get $kinds moved] moved; [dict size $nets] nets to route again"
global_route -end_incremental
global_connect

# Nets that keep their wires lose their guides, so that the detailed
# router takes only the nets routed again
set kept 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        $net clearGuides
        incr kept
    }
}
utl::info FLW 1316 "$kept routed nets kept as they are"

# Every net without wires must have guides, or the detailed router leaves it
proc unrouted_nets {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} &&
            [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
            lappend found $net
        }
    }
    return $found
}
set unguided {}
foreach net [unrouted_nets] {
    if {[llength [$net getGuides]] == 0} {
        lappend unguided [$net getName]
    }
}
if {[llength $unguided] > 0} {
    error "bse_top_eco: [llength $unguided] nets without wires have no guides, as [lindex $unguided 0]"
}
detailed_route -output_drc [file rootname $::env(ECO_OUT)]_drc.rpt \
    -droute_end_iter $::env(ECO_ROUTE_ROUNDS) -verbose 1
set unrouted [lmap net [unrouted_nets] {$net getName}]

# ----------------------------------------------------------------------------
# Fill and result
# ----------------------------------------------------------------------------
filler_placement $fillers
global_connect
check_placement -verbose
write_db $::env(ECO_OUT)
if {[llength $unrouted] > 0} {
    error "bse_top_eco: [llength $unrouted] nets left without wires, as [lindex $unrouted 0]"
}
