# ============================================================================
# pins.tcl : bse_top pin sides
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set spine_x [expr {[$core xMin] / double($dbu) + $::env(PANEL_SIDE) + $::env(TOP_SPINE) / 2.0}]

# ----------------------------------------------------------------------------
# Downlink bus, one straight vertical track a bit
# ----------------------------------------------------------------------------
# Bits 0 to 255 and the valid cross the west column, bits 256 to 511 the
# east column, each bit at the same x on the north and south edges, so that
# it runs straight down on M7 over both partitions of its column to its two
# stages in the channel (bus_place.tcl places them at that x). Left to the
# pin placer, the 1,026 pins gathered over the middle 200 um and the bus
# converged on a few columns of gcells: 8,715 vertical overflows at global
# routing (runs/top_route.rst).
set west_x [expr {[$core xMin] / double($dbu)}]
set east_x [expr {$west_x + $::env(PANEL_SIDE) + $::env(TOP_SPINE)}]
set die_y  [expr {[[$block getDieArea] yMax] / double($dbu)}]
proc bus_pin_x {bit} {
    upvar west_x west_x east_x east_x
    set pitch [expr {$::env(PANEL_SIDE) / 257.0}]
    if {$bit eq "valid"} {
        return [expr {$west_x + 0.5 * $pitch}]
    }
    if {$bit >= 256} {
        return [expr {$east_x + ($bit - 256 + 1.5) * $pitch}]
    }
    return [expr {$west_x + ($bit + 1.5) * $pitch}]
}
# Each pin sits on an M7 track at the layer's width, so that the pin
# placer's pins on the neighbouring tracks keep the spacing rule: at twice
# the width and off the track, 98 of the 113 violations left after 35 rounds
# of detailed routing were spacing between a downlink pin and its
# neighbours at the die edge (runs/top_route.rst).
set m7       [[ord::get_db_tech] findLayer M7]
set m7_grid  [lindex [[$block findTrackGrid $m7] getGridPatternX 0] 0]
set m7_step  [lindex [[$block findTrackGrid $m7] getGridPatternX 0] 2]
set m7_width [expr {[$m7 getWidth] / double($dbu)}]
proc on_m7_track {x} {
    upvar dbu dbu m7_grid m7_grid m7_step m7_step
    set n [expr {round(($x * $dbu - $m7_grid) / double($m7_step))}]
    return [expr {($m7_grid + $n * $m7_step) / double($dbu)}]
}
# Both clocks under the spine, which leads them up to the hub at the
# crossing. At 64 nm, twice the M7 width, their pins broke the deck's
# M7.W.3 (a width may not be an even multiple of the minimum; whole top
# run, runs/signoff_top_whole.rst).
place_pin -pin_name core_clk -layer M7 -location [list [on_m7_track [expr {$spine_x - 1.0}]] 0] \
    -pin_size [list $m7_width 0.32] -force_to_die_boundary
place_pin -pin_name scan_clk -layer M7 -location [list [on_m7_track [expr {$spine_x + 1.0}]] 0] \
    -pin_size [list $m7_width 0.32] -force_to_die_boundary

set bus_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^dl_(in|out)_data\[(\d+)\]$} $name -> dir bit]} {
    } elseif {[regexp {^dl_(in|out)_valid$} $name -> dir]} {
        set bit valid
    } else {
        continue
    }
    set y [expr {$dir eq "in" ? $die_y : 0}]
    place_pin -pin_name $name -layer M7 -location [list [on_m7_track [bus_pin_x $bit]] $y] \
        -pin_size [list $m7_width 0.32] -force_to_die_boundary
    incr bus_pins
}
if {$bus_pins != 1026} {
    utl::error FLW 1122 "placed $bus_pins downlink pins, expected 1026"
}

# ----------------------------------------------------------------------------
# Stream data, spread bit by bit over the spine
# ----------------------------------------------------------------------------
# Each s_axis_tdata bit is registered under its pin and runs from there
# west and east to the partitions' ing_data pins. Left to the pin placer,
# the 256 pins packed into 36 um at the east end of their region, with
# their registers beneath, and global routing ended with 8,011 tracks of
# overflow at the north edge and the broadcast detoured (-973 ps at SS,
# runs/top_route.rst). The pins now spread evenly over the region, in the
# order of the partition's ing_data pins, one M7 track each, off the
# downlink pins' tracks.
set used_tracks [dict create]
foreach bterm [$block getBTerms] {
    if {![regexp {^dl_in_} [$bterm getName]]} continue
    set bx [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2}]
    dict set used_tracks [expr {($bx - $m7_grid) / $m7_step}] 1
}
set panel0 [$block findInst u_panel0]
set ranked {}
foreach iterm [$panel0 getITerms] {
    if {[regexp {^ing_data\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} {
        lappend ranked [list $bit [[$iterm getBBox] xMin]]
    }
}
set ranked [lsort -integer -index 1 $ranked]
set data_count [llength $ranked]
if {$data_count != 256} {
    utl::error FLW 1123 "u_panel0 has $data_count ing_data pins, expected 256"
}
set data_half  $::env(INGEST_ROW_HALF)
set data_pitch [expr {2.0 * $data_half / $data_count}]
set rank 0
foreach entry $ranked {
    set bit [lindex $entry 0]
    set x [expr {$spine_x - $data_half + ($rank + 0.5) * $data_pitch}]
    set track [expr {round(($x * $dbu - $m7_grid) / double($m7_step))}]
    while {[dict exists $used_tracks $track]} {
        incr track
    }
    dict set used_tracks $track 1
    set name "s_axis_tdata\[$bit\]"
    if {[$block findBTerm $name] eq "NULL"} {
        utl::error FLW 1124 "no port $name"
    }
    place_pin -pin_name $name -layer M7 \
        -location [list [expr {($m7_grid + $track * $m7_step) / double($dbu)}] $die_y] \
        -pin_size [list $m7_width 0.32] -force_to_die_boundary
    incr rank
}

# ----------------------------------------------------------------------------
# The other pins by side
# ----------------------------------------------------------------------------
# The stream data sits north at the centre, over the spine, where its
# ingest register row is (floorplan.tcl); its control pins sit at the east
# end of the east column, next to the ingest control at the north end of the
# strip. The results leave
# north over the strip, where the output buffer sits, because m_axis_tready
# arrives 450 ps into the cycle and enables the beat register. The
# AXI4-Lite pins go south under the strip, below the region that holds the
# AXI4-Lite slave and bridge (floorplan.tcl), over its width and 20 um more.
# The rest go south anywhere.
set control_pins {}
set result_pins {}
set axil_pins {}
set south_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name in {core_clk scan_clk}} continue
    if {[regexp {^(dl_|s_axis_tdata)} $name]} continue
    if {[regexp {^s_axis_} $name]} {
        lappend control_pins $name
    } elseif {[regexp {^m_axis_} $name]} {
        lappend result_pins $name
    } elseif {[regexp {^s_axil_} $name]} {
        lappend axil_pins $name
    } else {
        lappend south_pins $name
    }
}

set strip_x   [expr {$spine_x + $::env(TOP_SPINE) / 2.0 + $::env(PANEL_SIDE)}]
set die_x     [expr {[[$block getDieArea] xMax] / double($dbu)}]
set strip_end [expr {$die_x - 2.0}]
set_io_pin_constraint -pin_names $control_pins \
    -region [format "top:%.3f-%.3f" [expr {$strip_x - 12.0}] [expr {$strip_x - 1.0}]]
set_io_pin_constraint -pin_names $result_pins -region [format "top:%.3f-%.3f" $strip_x $strip_end]
set_io_pin_constraint -pin_names $axil_pins \
    -region [format "bottom:%.3f-%.3f" [expr {$strip_x + 1.0}] [expr {$strip_x + 1.0 + $::env(AXIL_REGION_WIDTH) + 20.0}]]
set_io_pin_constraint -pin_names $south_pins -region bottom:*
