# ============================================================================
# bse_top_timing.tcl : hold and slew findings for the timing ECO
# ============================================================================

# Session settings
foreach name {ECO_MODE ECO_CORNER ECO_NETLIST ECO_SPEF ECO_LIBERTY ECO_OUT ECO_HOLD_PS ECO_SLEW_PS PROJECT_ROOT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "bse_top_timing: $name is not set"
    }
}
set mode   $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
set flat   [expr {[info exists ::env(ECO_PANEL_NETLIST)] && $::env(ECO_PANEL_NETLIST) ne ""}]
if {$mode ni {func bist shift capture}} {
    error "bse_top_timing: unknown mode $mode"
}
if {$corner ni {SS TT FF}} {
    error "bse_top_timing: unknown corner $corner"
}
set inputs [list $::env(ECO_NETLIST) $::env(ECO_SPEF)]
if {$flat} {
    lappend inputs $::env(ECO_PANEL_NETLIST) $::env(ECO_PANEL_SPEF)
} else {
    lappend inputs $::env(ECO_PANEL_VIEW)
}
foreach file $inputs {
    if {![file isfile $file]} {
        error "bse_top_timing: $file is missing"
    }
}

# ----------------------------------------------------------------------------
# Liberty, netlists and parasitics
# ----------------------------------------------------------------------------
# ECO_LIBERTY holds the cell libraries of the corner, the clock gates'
# copies among them (eco/bse_top_eco.mk)
suppress_msg 1212
foreach lib [glob -directory $::env(ECO_LIBERTY)/$corner *] {
    read_liberty $lib
}
if {!$flat} {
    read_liberty $::env(ECO_PANEL_VIEW)
}
read_verilog $::env(ECO_NETLIST)
if {$flat} {
    read_verilog $::env(ECO_PANEL_NETLIST)
}
link_design bse_top

set panels [lmap cell [get_cells -quiet u_panel* -filter "ref_name == bse_panel"] {get_full_name $cell}]
if {[llength $panels] != 4} {
    error "bse_top_timing: [llength $panels] instances of bse_panel, 4 expected"
}
read_spef $::env(ECO_SPEF)
if {$flat} {
    foreach panel $panels {
        read_spef -path $panel $::env(ECO_PANEL_SPEF)
    }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/constraints/bse_top_$mode.sdc
if {$flat} {
    # The partition's own derate of its SRAM, which the top does not repeat
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
}

# ----------------------------------------------------------------------------
# Findings
# ----------------------------------------------------------------------------
set out [open $::env(ECO_OUT) w]
# Worst slacks come in seconds, path properties in the user's unit (ps)
proc ps {time} {
    return [format %.2f [expr {$time * 1e12}]]
}
proc user_ps {time} {
    return [ps [sta::time_ui_sta $time]]
}
proc level {name} {
    global panels
    foreach panel $panels {
        if {[string match $panel/* $name]} {
            return $panel
        }
    }
    return top
}

puts $out [join [list worst setup [ps [sta::worst_slack_cmd max]]] \t]
puts $out [join [list worst hold [ps [sta::worst_slack_cmd min]]] \t]

# Each endpoint short of ECO_HOLD_PS names the top-level pin where a delay
# cell serves it alone: the endpoint itself at the top, or in a flat
# session the partition input that the path enters by, given as the top
# driver ahead of it and the partition
set short 0
foreach end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
                 -slack_max [sta::time_sta_ui [expr {$::env(ECO_HOLD_PS) * 1e-12}]]] {
    incr short
    set slack [user_ps [get_property $end slack]]
    set endpoint [get_full_name [get_property $end endpoint]]
    set panel [expr {$flat ? [level $endpoint] : "top"}]
    if {$panel eq "top"} {
        puts $out [join [list hold $endpoint - $slack] \t]
        continue
    }
    set driver ""
    set previous ""
    foreach point [get_property $end points] {
        set name [get_full_name [get_property $point pin]]
        if {[level $name] eq $panel && $previous ne "" && [level $previous] eq "top"} {
            set driver $previous
        }
        set previous $name
    }
    if {$driver eq ""} {
        puts $out [join [list unmapped $endpoint $panel $slack] \t]
    } else {
        puts $out [join [list hold $driver $panel $slack] \t]
    }
}
puts $out [join [list count hold_short $short] \t]

# Pins over ECO_SLEW_PS (the limit less a margin), in the view sessions
if {!$flat} {
    set_max_transition $::env(ECO_SLEW_PS) [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 4
    set text [sta::redirect_string_end]
    set limited 0
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew]} {
            puts $out [join [list slew $pin $slew $limit] \t]
            incr limited
        } elseif {[string match *VIOLATED* $line]} {
            error "bse_top_timing: unparsed slew line: $line"
        }
    }
    puts $out [join [list count slew $limited] \t]
}
puts $out [join [list end] \t]
close $out
