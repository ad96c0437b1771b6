# ============================================================================
# bse_top_eco2_sizing.tcl : repeater sizes for the setup paths of one mode
# ============================================================================
# Times the top flat through the partitions' netlists in one mode at one
# corner, as the flat timing check does, and takes every setup path that
# ends under ECO_SETUP_PS. Each top-level buffer on those paths, from the
# start of the paths outward, is tried at every larger size of its own Vt.
# It keeps the smallest size whose worst slack over those endpoints lies
# within ECO_GAIN_PS of the best that its sizes give. Buffers inside the
# partitions are left as they are; a path's points hold no clock network.
#
# Output (ECO_OUT, tab-separated): "worst setup PS" before and after,
# "endpoint NAME PS" for each endpoint taken, "resize INST FROM TO GAIN_PS"
# for each buffer that changes, and "end".

foreach name {ECO_MODE ECO_CORNER ECO_NETLIST ECO_SPEF ECO_LIBERTY ECO_PANEL_NETLIST ECO_PANEL_SPEF
              ECO_SETUP_PS ECO_GAIN_PS ECO_OUT PROJECT_ROOT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "bse_top_eco2_sizing: $name is not set"
    }
}
set mode   $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
if {$mode ni {func bist shift capture}} {
    error "bse_top_eco2_sizing: unknown mode $mode"
}
if {$corner ni {SS TT FF}} {
    error "bse_top_eco2_sizing: unknown corner $corner"
}
foreach file [list $::env(ECO_NETLIST) $::env(ECO_SPEF) $::env(ECO_PANEL_NETLIST) $::env(ECO_PANEL_SPEF)] {
    if {![file isfile $file]} {
        error "bse_top_eco2_sizing: $file is missing"
    }
}

# ----------------------------------------------------------------------------
# Liberty, netlists and parasitics
# ----------------------------------------------------------------------------
# ECO_LIBERTY holds the corner's cell libraries with the clock gates'
# copies (eco/bse_top_eco.mk), as the first round's timing sessions read
suppress_msg 1212
set libs [glob -nocomplain -directory $::env(ECO_LIBERTY)/$corner *]
if {[llength $libs] == 0} {
    error "bse_top_eco2_sizing: no Liberty in $::env(ECO_LIBERTY)/$corner"
}
foreach lib $libs {
    read_liberty $lib
}
read_verilog $::env(ECO_NETLIST)
read_verilog $::env(ECO_PANEL_NETLIST)
link_design bse_top

set panels [lmap cell [get_cells -quiet u_panel* -filter "ref_name == bse_panel"] {get_full_name $cell}]
if {[llength $panels] != 4} {
    error "bse_top_eco2_sizing: [llength $panels] instances of bse_panel, 4 expected"
}
read_spef $::env(ECO_SPEF)
foreach panel $panels {
    read_spef -path $panel $::env(ECO_PANEL_SPEF)
}

set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/constraints/bse_top_$mode.sdc
# The partition's own derate of its SRAM, which the top does not repeat
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Endpoints under the margin
# ----------------------------------------------------------------------------
proc user_ps {time} {
    return [format %.2f [expr {[sta::time_ui_sta $time] * 1e12}]]
}
proc in_panel {name} {
    global panels
    foreach panel $panels {
        if {[string match $panel/* $name]} {
            return 1
        }
    }
    return 0
}

set out [open $::env(ECO_OUT) w]
puts $out [join [list worst setup before [format %.2f [expr {[sta::worst_slack_cmd max] * 1e12}]]] \t]

set margin [sta::time_sta_ui [expr {$::env(ECO_SETUP_PS) * 1e-12}]]
set endpoints {}
set buffers {}
foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin] {
    set endpoint [get_full_name [get_property $end endpoint]]
    lappend endpoints $endpoint
    puts $out [join [list endpoint $endpoint [user_ps [get_property $end slack]]] \t]
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set name [get_full_name $pin]
        if {[in_panel $name]} continue
        set cell [get_cells -of_objects $pin]
        if {[regexp {^BUFx[0-9]+f?_ASAP7_75t_[LRS]+$} [get_property $cell ref_name]]
            && [get_full_name $cell] ni $buffers} {
            lappend buffers [get_full_name $cell]
        }
    }
}
if {[llength $endpoints] == 0} {
    puts $out [join [list worst setup after [format %.2f [expr {[sta::worst_slack_cmd max] * 1e12}]]] \t]
    puts $out end
    close $out
    exit
}

# Worst slack over the endpoints taken (ps)
set to {}
foreach endpoint $endpoints {
    set port [get_ports -quiet $endpoint]
    lappend to [expr {$port ne "" ? $port : [get_pins $endpoint]}]
}
proc worst_taken {} {
    global to
    set ends [find_timing_paths -path_delay max -to $to -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
        error "bse_top_eco2_sizing: no path to the endpoints taken"
    }
    return [user_ps [get_property [lindex $ends 0] slack]]
}

# ----------------------------------------------------------------------------
# Sizes, each buffer in turn
# ----------------------------------------------------------------------------
set family {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
foreach buffer $buffers {
    set cell [get_cells $buffer]
    set from [get_property $cell ref_name]
    regexp {^(BUFx[0-9]+f?)_(ASAP7_75t_[LRS]+)$} $from -> size flavour
    set start [lsearch -exact $family $size]
    if {$start < 0} {
        error "bse_top_eco2_sizing: $from is not in the buffer family"
    }
    set tried {}
    foreach candidate [lrange $family $start end] {
        set lib_cell [get_lib_cells -quiet */${candidate}_$flavour]
        if {[llength $lib_cell] != 1} continue
        replace_cell $cell $lib_cell
        lappend tried ${candidate}_$flavour [worst_taken]
    }
    set best -1e9
    foreach {name slack} $tried {
        if {$slack > $best} {
            set best $slack
        }
    }
    set chosen ""
    foreach {name slack} $tried {
        if {$slack >= $best - $::env(ECO_GAIN_PS)} {
            set chosen $name
            set chosen_slack $slack
            break
        }
    }
    replace_cell $cell [get_lib_cells */$chosen]
    set gain [format %.2f [expr {$chosen_slack - [lindex $tried 1]}]]
    if {$chosen ne $from} {
        puts $out [join [list resize $buffer $from $chosen $gain] \t]
    }
    puts "$buffer: $tried, $chosen"
}
puts $out [join [list worst setup after [format %.2f [expr {[sta::worst_slack_cmd max] * 1e12}]]] \t]
puts $out [join [list worst taken after [worst_taken]] \t]
puts $out end
close $out
