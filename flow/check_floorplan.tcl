# ============================================================================
# check_floorplan.tcl : placed partition against its floorplan settings
# ============================================================================

# CHECK_DB names the placed database and CHECK_CONFIG the block's config.mk.
# Every failed rule is listed, and any failure ends the run with an error.
foreach name {CHECK_DB CHECK_CONFIG} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        error "check_floorplan: $name is not set or names no file"
    }
}

# ----------------------------------------------------------------------------
# Settings from config.mk
# ----------------------------------------------------------------------------
set settings {}
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*([^$\\]*?)\s*$} $line -> key value]} {
        dict set settings $key $value
    }
}
close $config

proc setting {settings key} {
    if {![dict exists $settings $key] || [dict get $settings $key] eq ""} {
        error "check_floorplan: $key has no plain value in $::env(CHECK_CONFIG)"
    }
    return [dict get $settings $key]
}

set chains         [setting $settings SCAN_CHAINS]
set min_layer      [setting $settings MIN_ROUTING_LAYER]
set max_layer      [setting $settings MAX_ROUTING_LAYER]
set pin_layers     [list [setting $settings IO_PLACER_H] [setting $settings IO_PLACER_V]]
set halo_x         [setting $settings MACRO_ROWS_HALO_X]
set halo_y         [setting $settings MACRO_ROWS_HALO_Y]
set utilization    [setting $settings CHECK_UTILIZATION]
set ingest_pattern [setting $settings CHECK_NORTH_PINS]

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set failures 0
proc fail {message} {
    global failures
    puts "FAIL  $message"
    incr failures
}
proc pass {message} {
    puts "ok    $message"
}
proc um {value} {
    global dbu
    return [format %.2f [expr {$value / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set before $failures
if {[llength $macros] == 0} {
    fail "no macro found"
}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY}} {
        fail "$name is placed [$inst getOrient], only R0 and MY are allowed"
    }
    if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
        fail "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
}
if {$failures == $before} {
    pass "[llength $macros] macros fixed in R0 or MY inside the core"
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# No standard cell within the halo of a macro
set halo_dx [expr {round($halo_x * $dbu)}]
set halo_dy [expr {round($halo_y * $dbu)}]
set intruders 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box    [$inst getBBox]
    set area   [expr {[$box getDX] * double([$box getDY]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] in {CORE_SPACER}} continue
    set cell_area [expr {$cell_area + $area}]
    if {![$inst isPlaced]} {
        fail "[$inst getName] is not placed"
        continue
    }
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMin] < [$keep xMax] + $halo_dx && [$keep xMin] - $halo_dx < [$box xMax] &&
            [$box yMin] < [$keep yMax] + $halo_dy && [$keep yMin] - $halo_dy < [$box yMax]} {
            if {$intruders < 10} {
                fail "[$inst getName] lies within the halo of [$macro getName]"
            }
            incr intruders
        }
    }
}
if {$intruders == 0} {
    pass "no standard cell within [format %.1f $halo_x] x [format %.1f $halo_y] um of a macro"
} else {
    fail "$intruders cells in macro halos"
}

set channels 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr channels
    }
}
set expected_channels [setting $settings CHECK_PIN_CHANNELS]
if {$channels != $expected_channels} {
    fail "$channels soft blockages over pin channels, expected $expected_channels"
} else {
    pass "$channels pin channels kept free for the global placer"
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set percent   [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
lassign $utilization low high
if {$percent < $low || $percent > $high} {
    fail [format "utilization %.1f%% outside %s to %s%%" $percent $low $high]
} else {
    pass [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
        $percent $cell_area $macro_area $core_area]
}
if {abs([$die dx] - [$die dy]) > 0} {
    fail "die is [um [$die dx]] x [um [$die dy]] um, not square"
}

# ----------------------------------------------------------------------------
# Pin sides and layers
# ----------------------------------------------------------------------------
set misplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] == 0} {
        fail "pin $name is not placed"
        incr misplaced
        continue
    }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    if {$layer ni $pin_layers} {
        fail "pin $name is on $layer, not on $pin_layers"
        incr misplaced
    }
    if {[string match $ingest_pattern $name]} {
        set on_side [expr {[$box yMax] == [$die yMax]}]
        set side north
    } else {
        set on_side [expr {[$box xMax] == [$die xMax]}]
        set side east
    }
    if {!$on_side} {
        fail "pin $name is not on the $side edge"
        incr misplaced
    }
    if {$name eq "clk"} {
        set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
        if {abs($middle - [$die yMax] / 2.0) > $dbu} {
            fail "clk is at y = [um $middle] um, not within 1 um of the middle of the edge"
            incr misplaced
        }
    }
}
if {$misplaced == 0} {
    pass "pins: $ingest_pattern north, clk at the middle of the east edge, the rest east"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set min_level [[$tech findLayer $min_layer] getRoutingLevel]
set max_level [[$tech findLayer $max_layer] getRoutingLevel]
if {[$block getMinRoutingLayer] != $min_level || [$block getMaxRoutingLayer] != $max_level} {
    fail "database routes on levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer],\
        settings say $min_layer to $max_layer"
} else {
    pass "routing layers $min_layer to $max_layer"
}
set top_supply 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set level [[$wire getTechLayer] getRoutingLevel]
            if {$level > $top_supply} {
                set top_supply $level
            }
        }
    }
}
if {$top_supply != $max_level} {
    fail "power grid tops out at routing level $top_supply, not on $max_layer"
} else {
    pass "power grid up to $max_layer"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain is traced from its scan_in port through SI and QN to the gate
# that drives its scan_out port. Buffers added by the flow are followed.
proc buffered_nets {net} {
    set found [list $net]
    set index 0
    while {$index < [llength $found]} {
        foreach iterm [[lindex $found $index] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found [$output getNet]
                }
            }
        }
        incr index
    }
    return $found
}

proc buffered_sinks {net} {
    set sinks {}
    foreach reached [buffered_nets $net] {
        foreach iterm [$reached getITerms] {
            if {[$iterm isInputSignal] && ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set traced 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "scan_in\[$chain\] is missing or open"
        continue
    }
    set net [$port getNet]
    set length 0
    set ended 0
    while {$length <= $scan_flops} {
        set next ""
        foreach iterm [buffered_sinks $net] {
            set inst [$iterm getInst]
            if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
                set next $inst
            }
            if {[$inst getName] eq "scan_out_gate_$chain"} {
                set ended 1
            }
        }
        if {$next eq ""} break
        incr length
        set net [[$next findITerm QN] getNet]
        if {$net eq "NULL"} break
    }
    set out  [$block findBTerm "scan_out\[$chain\]"]
    set gate [$block findInst "scan_out_gate_$chain"]
    set reaches_port 0
    if {$gate ne "NULL" && $out ne "NULL" && [$out getNet] ne "NULL"} {
        set reaches_port [expr {[$out getNet] in [buffered_nets [[$gate findITerm Y] getNet]]}]
    }
    if {!$ended || !$reaches_port} {
        fail "scan chain $chain is broken after $length flops"
    } else {
        pass "scan chain $chain: $length flops"
    }
    incr traced $length
}
if {$traced != $scan_flops} {
    fail "chains hold $traced of $scan_flops scan flops"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures > 0} {
    error "check_floorplan: $failures failures in $::env(CHECK_DB)"
}
puts "check_floorplan: all rules met"
