# ============================================================================
# clock_hub.tcl : clock hub at the crossing, then SRAM clock pins off
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Hub cells
# ----------------------------------------------------------------------------
# The clock multiplexers and the phase gates are placed at the crossing of
# spine and channel, so that the four partition clock pins lie about 81 um
# from their multiplexers. The combiner's input stage holds the crossing
# itself, so legalization moves them into the nearest free rows. The
# multiplexers drive long nets, so they take the strongest AO22.
set hub_x [expr {[$core xMin] / double($dbu) + $::env(PANEL_SIDE) + $::env(TOP_SPINE) / 2.0}]
set hub_y [expr {[$core yMin] / double($dbu) + $::env(TOP_SOUTH) + $::env(PANEL_SIDE) + $::env(TOP_CHANNEL) / 2.0}]
set mux_master [[ord::get_db] findMaster AO22x2_ASAP7_75t_R]
set slot 0
foreach name {u_clk_mux0/u_mux u_clk_mux1/u_mux u_clk_mux2/u_mux u_clk_mux3/u_mux u_clk_mux4/u_mux
              u_scan_ph_gate0/u_icg u_scan_ph_gate1/u_icg u_scan_ph_gate2/u_icg
              u_scan_ph_gate3/u_icg u_scan_ph_gate4/u_icg} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 980 "clock hub cell $name not found"
    }
    if {[string match *mux* $name]} {
        $inst swapMaster $mux_master
    }
    set x [expr {$hub_x - 4.0 + ($slot % 4) * 2.0}]
    set y [expr {$hub_y - 2.0 + ($slot / 4) * 1.08}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    incr slot
}
# The gates of domain 0 drive the roots of whole subtrees, so they take the
# strongest plain ICG. At ICGx1 the lite_clk gate took 282 ps into its first
# wire.
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_R]
foreach name {u_lite_clk_gate/u_icg u_core/u_fine/u_combiner/u_ring_gate/u_icg
              u_core/u_fine/u_results/u_buffer_gate/u_icg} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 979 "clock gate $name not found"
    }
    $inst swapMaster $gate_master
}
# ----------------------------------------------------------------------------
# Partition clock drivers
# ----------------------------------------------------------------------------
# Each partition clock net has a single sink, which the tree builder skips
# (CTS-0041), so the AO22 alone drove 81 um of wire into the partition's
# clock pin: 335 ps of slew there on global-route parasitics
# (runs/top_route.rst). A chain of tree buffers at the hub drives each of
# them. The chain also sets the partitions' place in the tree, which the
# tree builder does not balance: with one buffer the pins came at 250 ps
# at SS and the partitions' registers (285 ps inside) about 120 ps ahead of
# the top's median register (614 ps); PANEL_CLOCK_STAGES buffers of about
# 27 ps each bring them level with it (runs/top_route.rst).
set clock_buffer [[ord::get_db] findMaster $::env(PANEL_CLOCK_BUFFER)]
if {$clock_buffer eq "NULL"} {
    utl::error FLW 1110 "clock buffer $::env(PANEL_CLOCK_BUFFER) not found"
}
foreach domain {1 2 3 4} {
    set mux [$block findInst u_clk_mux$domain/u_mux]
    set net [[$mux findITerm Y] getNet]
    set sinks [list]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    if {[llength $sinks] != 1} {
        utl::error FLW 1111 "domain $domain clock drives [llength $sinks] pins, expected the partition's only"
    }
    # The stages stand evenly along the way from the multiplexer to the
    # partition's clock pin. Stacked at the multiplexer, the 24 BUFx24 of
    # the four chains drew their current from a few um of rail, and the
    # fourth pass read its worst VDD drop there (1.95% against 1.7%,
    # runs/signoff_top_whole.rst).
    set loc [$mux getLocation]
    set sink [lindex $sinks 0]
    set pin_box [$sink getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set stages $::env(PANEL_CLOCK_STAGES)
    set feed $net
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set buffer [odb::dbInst_create $block $clock_buffer hub_panel_clkbuf${domain}_$stage]
        set out [odb::dbNet_create $block hub_panel_clk${domain}_$stage]
        $out setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $out
        set fraction [expr {double($stage) / ($stages + 1)}]
        $buffer setLocation [expr {round([lindex $loc 0] + ($pin_x - [lindex $loc 0]) * $fraction)}] \
            [expr {round([lindex $loc 1] + ($pin_y - [lindex $loc 1]) * $fraction)}]
        $buffer setPlacementStatus PLACED
        set feed $out
    }
    utl::info FLW 1148 "domain $domain: $stages clock stages from the multiplexer to\
        ([format %.1f [expr {$pin_x / double($dbu)}]], [format %.1f [expr {$pin_y / double($dbu)}]])"
    $sink disconnect
    $sink connect $feed
}
global_connect
detailed_placement

# The tree builder clones a clock gate whose sinks spread wide, unless the
# gate is fixed; post_cts.tcl removed every clone again, and with the
# downlink and ingest registers spread along their pins the cloning crashed
# the tree builder (signal 11 in TritonCTS::findLongEdges). The hub's
# multiplexers and every clock gate are fixed where they stand.
set fixed 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] || [string match u_clk_mux*/u_mux [$inst getName]]} {
        $inst setPlacementStatus FIRM
        incr fixed
    }
}
utl::info FLW 1116 "$fixed clock gates and multiplexers fixed for the tree builder"
utl::info FLW 981 "clock hub placed at ([format %.1f $hub_x], [format %.1f $hub_y])"

# ----------------------------------------------------------------------------
# Tree builder view of the clocks
# ----------------------------------------------------------------------------
# With lite_clk and s_axil_aclk defined, the tree builder put a chain of 27
# delay buffers in front of the lite_clk gate and 32 behind the forwarded
# pin. Without them the gate is an ordinary gate on core_clk. post_cts.tcl
# reads the constraints again, which defines both clocks on the built tree.
delete_generated_clock [get_clocks s_axil_aclk]
delete_generated_clock [get_clocks lite_clk]

# ----------------------------------------------------------------------------
# lite_clk fan-out
# ----------------------------------------------------------------------------
# Placement repair buffered the lite_clk net as a chain, and the forwarded
# clock's output buffer on it makes the tree builder skip the net. The chain
# goes, and the output buffer is taken off the net until the tree is built
# (post_cts.tcl puts it back on the gate's output).
set lite_net [[[$block findInst u_lite_clk_gate/u_icg] findITerm GCLK] getNet]
set chain {}
set pending [list $lite_net]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(wire|load_slew|place|rebuffer)[0-9]+$} [$inst getName]]} continue
        lappend chain [$inst getName]
        lappend pending [[$inst findITerm Y] getNet]
    }
}
if {[llength $chain] > 0} {
    remove_buffers {*}$chain
}
utl::info FLW 982 "[llength $chain] buffers removed from the lite_clk net"

set ::forwarded_clock_buffer ""
set port_net [[$block findBTerm s_axil_aclk] getNet]
foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
        set ::forwarded_clock_buffer [$buffer getName]
        [$buffer findITerm A] disconnect
    }
}
if {$::forwarded_clock_buffer eq ""} {
    utl::error FLW 983 "no buffer drives s_axil_aclk"
}

source $::env(FLOW_LIB)/sram_clock_detach.tcl
