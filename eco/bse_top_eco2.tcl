# ============================================================================
# bse_top_eco2.tcl : second round of the timing ECO, buffer sizes for setup
# ============================================================================
# Applies the sizes of eco/bse_top_eco2_sizing.tcl (ECO_SIZES, one or more
# files of "resize INST FROM TO GAIN_PS" rows) to the routed database
# ECO_IN: each buffer takes its new master, the larger cells are legalized
# with every other cell held where it is, the nets of the changed cells are
# routed again, and the result (ECO_OUT) is filled. Extraction and timing
# go on with eco/bse_top_eco.tcl (ECO_STEP=extract) and the first round's
# sessions (eco/bse_top_eco.mk).

foreach name {ECO_IN ECO_SPEF ECO_SIZES ECO_OUT ECO_ROUTE_ROUNDS MACRO_LIBS MIN_ROUTING_LAYER
              MAX_ROUTING_LAYER PLATFORM_DIR PROJECT_ROOT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "bse_top_eco2: $name is not set"
    }
}

# ----------------------------------------------------------------------------
# Design at the slow corner, functional mode
# ----------------------------------------------------------------------------
set ::env(FLOW_CORNER) slow
source $::env(PROJECT_ROOT)/flow/read_corner.tcl
read_db $::env(ECO_IN)
source $::env(PROJECT_ROOT)/flow/setup.tcl
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/bse_top_func.sdc

set block [ord::get_db_block]
proc slack_line {label} {
    utl::info FLW 1401 [format "%s: setup %.1f ps, hold %.1f ps, %d cells" $label \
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
# Sizes
# ----------------------------------------------------------------------------
set sizes [dict create]
foreach file $::env(ECO_SIZES) {
    if {![file isfile $file]} {
        error "bse_top_eco2: sizes file $file is missing"
    }
    set fh [open $file]
    set lines [split [string trim [read $fh]] "\n"]
    close $fh
    if {[lindex $lines end] ne "end"} {
        error "bse_top_eco2: [file tail $file] is incomplete"
    }
    foreach line $lines {
        set fields [split $line \t]
        switch [lindex $fields 0] {
            resize {
                lassign $fields - inst_name from to gain
                if {[dict exists $sizes $inst_name] && [dict get $sizes $inst_name] ne $to} {
                    # Two sessions ask for different sizes: the larger is taken
                    regexp {x([0-9]+)} [dict get $sizes $inst_name] -> old
                    regexp {x([0-9]+)} $to -> new
                    if {$new <= $old} continue
                }
                dict set sizes $inst_name $to
                dict set origins $inst_name $from
            }
            worst - endpoint - end {}
            default {
                error "bse_top_eco2: unparsed line in [file tail $file]: $line"
            }
        }
    }
}
utl::info FLW 1402 "[llength $::env(ECO_SIZES)] sizes files, [dict size $sizes] buffers to resize"
if {[dict size $sizes] == 0} {
    utl::info FLW 1403 "nothing to resize, database written unchanged"
    write_db $::env(ECO_OUT)
    exit
}

# ----------------------------------------------------------------------------
# Fillers out
# ----------------------------------------------------------------------------
set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lappend fillers [[$inst getMaster] getName]
    }
}
set fillers [lsort -unique $fillers]
if {[llength $fillers] == 0} {
    error "bse_top_eco2: the start database has no filler cells"
}
remove_fillers
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set db [ord::get_db]
foreach inst_name [lsort [dict keys $sizes]] {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "bse_top_eco2: $inst_name is not in the database"
    }
    set from [[$inst getMaster] getName]
    if {$from ne [dict get $origins $inst_name]} {
        error "bse_top_eco2: $inst_name is $from, the sizes file found [dict get $origins $inst_name]"
    }
    set master [$db findMaster [dict get $sizes $inst_name]]
    if {$master eq "NULL"} {
        error "bse_top_eco2: no master [dict get $sizes $inst_name]"
    }
    $inst swapMaster $master
    utl::info FLW 1404 "$inst_name: $from to [$master getName]"
}
slack_line "resized, func SS (wires of the old sizes)"

# ----------------------------------------------------------------------------
# Placement of the resized cells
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
if {[dict get $kinds new] > 0} {
    error "bse_top_eco2: [dict get $kinds new] cells appeared, which a resize never adds"
}
foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 1405 "[dict get $kinds resized] cells resized, [dict get $kinds moved] moved;\
    [dict size $nets] nets to route again: [lsort [dict keys $nets]]"
# The global router runs on the whole design and gives guides to the nets
# without wires. The incremental global router (-start_incremental before
# the edits, -end_incremental here) left 8 of these 10 nets without guides
# on this database, also with each pin taken off its net and put back, and
# with each cell moved and legalized; a whole global route gave all 10
# guides in 6 s.
global_route -allow_congestion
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
utl::info FLW 1406 "$kept routed nets kept as they are"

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
    error "bse_top_eco2: [llength $unguided] nets without wires have no guides, as [lindex $unguided 0]"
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
    error "bse_top_eco2: [llength $unrouted] nets left without wires, as [lindex $unrouted 0]"
}
