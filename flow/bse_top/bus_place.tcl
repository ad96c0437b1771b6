# ============================================================================
# bus_place.tcl : bse_top straight crossings over the partitions
# ============================================================================
# Sourced before repair_design in placement (PRE_RESIZE_TCL), on the
# globally placed design. The legalizer in detailed placement then moves
# each cell to the nearest free site.
#
# The only top nets that cross a partition are the downlink bus and the
# ingest broadcast. Left to the placer, both converged on a few columns of
# gcells (the bus registers on 13 um of the channel, the broadcast on
# buffers in the middle of each column) and global routing ended with 8,715
# vertical overflows over the partitions (runs/top_route.rst). Here each of
# them gets a straight vertical track:
#  - downlink: bit n's input buffer, both stages and output buffer stand at
#    the x of its pins (pins.tcl), so the bit runs straight down on M7;
#  - ingest: every net into a partition's ingest pins gets one driver for
#    each column, in the north row right above that column's pins, which
#    the two partitions of a column have at the same x.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set row_h 0.27

proc um {v} { return [expr {$v / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
proc dbu {v} { return [expr {round($v * [[ord::get_db_block] getDbUnitsPerMicron])}] }

# Centre x of a terminal (block pin or instance pin)
proc term_x {box} { return [expr {([$box xMin] + [$box xMax]) / 2}] }

# Move an instance so that its centre stands at x, its origin on row y
proc place_at {inst x y} {
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {$x - $width / 2}] [dbu $y]
    $inst setPlacementStatus PLACED
}

set core_y0 [um [$core yMin]]
set core_y1 [um [$core yMax]]
set side    $::env(PANEL_SIDE)
set channel_y [expr {$core_y0 + $::env(TOP_SOUTH) + $side}]
set bus_low   [expr {$channel_y + ($::env(TOP_CHANNEL) - 18 * $row_h) / 2.0}]
set north_top [expr {$channel_y + $::env(TOP_CHANNEL) + $side}]

# The cells of one bit, found backwards from a cell: each cell's data input
# (A of a buffer or inverter, D of a register) and the driver of that net,
# up to the net that an input pin drives. Backwards each net has a single
# driver, while forwards a scan flop's output also feeds the next flop's
# scan input, buffered or not.
proc chain_to {inst} {
    set chain [list $inst]
    for {set step 0} {$step < 16} {incr step} {
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm D]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return {}
        }
        set net [$input getNet]
        if {[llength [$net getBTerms]] > 0} {
            return $chain
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set inst $driver
        set chain [linsert $chain 0 $inst]
    }
    return {}
}

proc net_driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc drives_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]] > 0} {
            return 1
        }
    }
    return 0
}

# Place a bit's chain at x: the first cell (the port buffer) in the row
# given for it, each register in the next row of the list, every other cell
# (inverters behind the scan flops' QN, placement buffers) beside the
# nearest register before it, or the first register if none, and the cell
# that drives an output pin in the row given for that. The wire between the
# edges and the channel runs over a partition, so no buffer can stand on it.
proc place_chain {chain x input_y register_ys output_y} {
    set registers 0
    set y [lindex $register_ys 0]
    set index 0
    foreach inst $chain {
        if {[[$inst getMaster] isSequential]} {
            set y [lindex $register_ys $registers]
            incr registers
        }
        # A cell behind a register leaves its module's region: the ingest
        # register's inverter, a member of the ingest control region, stood
        # 100 um east of its register and turned the broadcast into 256
        # horizontal round trips through the north row
        if {![[$inst getMaster] isSequential] && [$inst getGroup] ne "NULL"} {
            [$inst getGroup] removeInst $inst
        }
        if {[drives_pin $inst]} {
            place_at $inst $x $output_y
        } elseif {$index == 0 && ![[$inst getMaster] isSequential]} {
            place_at $inst $x $input_y
        } else {
            place_at $inst $x $y
        }
        incr index
    }
    return $registers
}

# ----------------------------------------------------------------------------
# Downlink bus
# ----------------------------------------------------------------------------
# Stage 0 takes rows 10 to 13 of the bus region, stage 1 rows 2 to 5; four
# neighbouring bits share a site column, since a scan flop (1.35 um) is
# wider than the bit pitch (0.58 um).
set registers 0
set cells 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^dl_out_data\[(\d+)\]$} $name -> bit]} {
    } elseif {$name eq "dl_out_valid"} {
        set bit 0
    } else {
        continue
    }
    set lane  [expr {$bit % 4}]
    set chain [chain_to [net_driver_inst [$bterm getNet]]]
    set placed [place_chain $chain [term_x [$bterm getBBox]] \
        [expr {$core_y1 - (2 + $bit % 2) * $row_h}] \
        [list [expr {$bus_low + (10 + $lane) * $row_h}] [expr {$bus_low + (2 + $lane) * $row_h}]] \
        [expr {$core_y0 + (1 + $bit % 2) * $row_h}]]
    if {$placed != 2 || ![drives_pin [lindex $chain end]]} {
        utl::error FLW 1100 "$name: chain of [llength $chain] cells with $placed registers from its input pin"
    }
    incr registers $placed
    incr cells [llength $chain]
}
if {$registers != 1026} {
    utl::error FLW 1101 "placed $registers downlink registers, expected 1,026"
}
utl::info FLW 1102 "downlink: $registers registers and [expr {$cells - $registers}] other cells placed under their pins"

# ----------------------------------------------------------------------------
# Ingest data register
# ----------------------------------------------------------------------------
# Bit n's input buffer, register and output inverter stand under the
# s_axis_tdata pin, in the north row (four lanes, as for the bus).
set registers 0
set cells 0
foreach bterm [$block getBTerms] {
    if {![regexp {^s_axis_tdata\[(\d+)\]$} [$bterm getName] -> bit]} continue
    set register [$block findInst "u_core/u_ingest/ing_data\\\[$bit\\\]\$_DFF_P_"]
    if {$register eq "NULL"} {
        utl::error FLW 1109 "ingest register u_core/u_ingest/ing_data\[$bit\] not found"
    }
    set chain [chain_to $register]
    # The cells behind the register's QN (the scan flop has no Q): the
    # inverter that drives the broadcast, and any buffer there
    foreach iterm [[[$register findITerm QN] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "A"} {
            lappend chain [$iterm getInst]
        }
    }
    set placed [place_chain $chain [term_x [$bterm getBBox]] \
        [expr {$core_y1 - (2 + $bit % 2) * $row_h}] \
        [list [expr {$core_y1 - (5 + $bit % 4) * $row_h}]] 0]
    if {$placed != 1 || [llength $chain] < 2} {
        utl::error FLW 1103 "s_axis_tdata\[$bit\]: chain of [llength $chain] cells with $placed registers"
    }
    incr registers $placed
    incr cells [llength $chain]
}
if {$registers != 256} {
    utl::error FLW 1104 "placed $registers ingest data registers, expected 256"
}
utl::info FLW 1105 "ingest: $registers data registers and [expr {$cells - $registers}] other cells placed under their pins"

# ----------------------------------------------------------------------------
# Ingest broadcast
# ----------------------------------------------------------------------------
set column(u_panel0) west
set column(u_panel2) west
set column(u_panel1) east
set column(u_panel3) east
set buf_master [[ord::get_db] findMaster $::env(INGEST_BUFFER)]
if {$buf_master eq "NULL"} {
    utl::error FLW 1106 "buffer $::env(INGEST_BUFFER) not found"
}
# The placer's own buffers on the broadcast go first: they stood wherever
# the placer left them, one of them in the channel driving pins at both ends
# of a column.
set placer_buffers [dict create]
foreach panel {u_panel0 u_panel1 u_panel2 u_panel3} {
    foreach iterm [[$block findInst $panel] getITerms] {
        if {![string match ing_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set driver [net_driver_inst [$iterm getNet]]
        while {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
            dict set placer_buffers [$driver getName] 1
            set driver [net_driver_inst [[$driver findITerm A] getNet]]
        }
    }
}
if {[dict size $placer_buffers] > 0} {
    remove_buffers {*}[dict keys $placer_buffers]
}
utl::info FLW 1113 "ingest: [dict size $placer_buffers] placement buffers removed from the broadcast"

set nets {}
foreach panel {u_panel0 u_panel1 u_panel2 u_panel3} {
    set inst [$block findInst $panel]
    foreach iterm [$inst getITerms] {
        if {[string match ing_* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getNet] getName] 1
        }
    }
}
set inserted 0
set index 0
foreach net_name [dict keys $nets] {
    set net [$block findNet $net_name]
    set loads [dict create]
    foreach iterm [$net getITerms] {
        set inst_name [[$iterm getInst] getName]
        if {[info exists column($inst_name)] && [$iterm isInputSignal]} {
            dict lappend loads $column($inst_name) $iterm
        }
    }
    foreach side_name [dict keys $loads] {
        set iterms [dict get $loads $side_name]
        set x [term_x [[lindex $iterms 0] getBBox]]
        set buf_name "ingest_${side_name}_$index"
        set buf [odb::dbInst_create $block $buf_master $buf_name]
        set out [odb::dbNet_create $block "${buf_name}_net"]
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $out
        }
        [$buf findITerm A] connect $net
        [$buf findITerm Y] connect $out
        place_at $buf $x [expr {$north_top + (1 + $index % 6) * $row_h}]
        incr inserted
    }
    incr index
}
if {$inserted == 0} {
    utl::error FLW 1107 "no ingest net into a partition found"
}
utl::info FLW 1108 "ingest: $inserted column drivers on [dict size $nets] nets"

# ----------------------------------------------------------------------------
# Scan chains again
# ----------------------------------------------------------------------------
# The chains were stitched by location before the port pins existed
# (scan_stitch.tcl, after the first global placement), so the registers
# moved above now sit in their chains beside registers that stayed where
# the placer had gathered them, up to the width of the die apart. The chains
# are cut and stitched again from the new locations. Buffers left with no
# load (the placer's, on scan links) go too.
set cut 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
        $si disconnect
        incr cut
    }
}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set gate [$block findInst scan_out_gate_$chain]
    if {$gate eq "NULL"} {
        utl::error FLW 1114 "scan_out_gate_$chain not found"
    }
    # The gate, its net and the port buffer behind it go; scan_stitch.tcl
    # takes the port's net off and puts a new gate on the port
    set gated [[$gate findITerm Y] getNet]
    odb::dbInst_destroy $gate
    if {$gated ne "NULL"} {
        foreach iterm [$gated getITerms] {
            set buffer [$iterm getInst]
            if {![string match BUF* [[$buffer getMaster] getName]]} continue
            odb::dbInst_destroy $buffer
        }
        odb::dbNet_destroy $gated
    }
}
# A buffer goes with its output net, and its input net too once nothing
# else is on it
proc remove_unloaded_buffers {} {
    set block [ord::get_db_block]
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set out [[$inst findITerm Y] getNet]
            if {$out eq "NULL" || ([llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0)} {
                set in [[$inst findITerm A] getNet]
                odb::dbInst_destroy $inst
                if {$out ne "NULL"} {
                    odb::dbNet_destroy $out
                }
                if {$in ne "NULL" && [llength [$in getITerms]] == 0 && [llength [$in getBTerms]] == 0} {
                    odb::dbNet_destroy $in
                }
                incr removed
                set again 1
            }
        }
    }
    return $removed
}
set removed [remove_unloaded_buffers]
utl::info FLW 1115 "scan chains cut at $cut scan inputs, $removed unloaded buffers removed"
source $::env(FLOW_LIB)/scan_stitch.tcl

# Where the placer had put two or more buffers between a scan-out gate and
# its port, the gate and the first buffer went above and scan_stitch.tcl
# took the last one off the port, and the ones between were left with
# neither driver nor load (four on the fourth pass, which sign-off's
# structure check found undriven).
utl::info FLW 1151 "[remove_unloaded_buffers] buffers left without a load after stitching removed"
