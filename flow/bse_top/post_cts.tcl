# ============================================================================
# post_cts.tcl : bse_top clock gates lifted up the tree, then repair
# ============================================================================

# The tree builder hangs each clock gate on a leaf like a register, so the
# gated registers arrive a whole subtree later than the rest (140 to 400 ps
# at SS, runs/top_cts.rst). Each gate in CLOCK_GATE_LEVELS is moved that
# many buffer levels up the tree, where its subtree ends level with the
# ungated registers.
set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Clock gate clones
# ----------------------------------------------------------------------------
# The tree builder can clone a clock gate (clone_1_u_lite_clk_gate/u_icg).
# A generated clock is defined on the original's output only, so the clone's
# registers would be timed on core_clk. The clone's subtree moves to the
# original's output, and the clone goes.
foreach inst [$block getInsts] {
    if {![regexp {^clone_[0-9]+_(.*)$} [$inst getName] -> original_name]} continue
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set original [$block findInst $original_name]
    if {$original eq "NULL"} {
        utl::error FLW 988 "[$inst getName] has no original"
    }
    set clone_net [[$inst findITerm GCLK] getNet]
    set target    [[$original findITerm GCLK] getNet]
    set moved 0
    foreach iterm [$clone_net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $target
        incr moved
    }
    if {[llength [$clone_net getBTerms]] > 0} {
        utl::error FLW 989 "[$clone_net getName] drives a port"
    }
    utl::info FLW 984 "[$inst getName] removed, $moved loads moved to [$target getName]"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $clone_net
}

# ----------------------------------------------------------------------------
# Forwarded clock
# ----------------------------------------------------------------------------
# The output buffer of s_axil_aclk goes back on the lite_clk gate's output,
# so the AXI4-Lite clock leaves ahead of the registers it times.
set lite_gate [$block findInst u_lite_clk_gate/u_icg]
[[$block findInst $::forwarded_clock_buffer] findITerm A] connect [[$lite_gate findITerm GCLK] getNet]
utl::info FLW 983 "$::forwarded_clock_buffer back on [[[$lite_gate findITerm GCLK] getNet] getName]"

# ----------------------------------------------------------------------------
# Clock gates up the tree
# ----------------------------------------------------------------------------
foreach {gate_name levels} $::env(CLOCK_GATE_LEVELS) {
    set gate [$block findInst $gate_name]
    if {$gate eq "NULL"} {
        utl::error FLW 985 "clock gate $gate_name not found"
    }
    set clock [$gate findITerm CLK]
    set net   [$clock getNet]
    # The walk stops below the tree's root buffer, which keeps the net that
    # the root drives
    set level 0
    while {$level < $levels} {
        set driver [driver_of $net]
        if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} {
            utl::error FLW 986 "$gate_name: [[$clock getNet] getName] is not driven by a tree buffer"
        }
        set above [[$driver findITerm A] getNet]
        set next  [driver_of $above]
        if {$next eq "" || ![string match clkbuf_* [$next getName]]} {
            break
        }
        set net $above
        incr level
    }
    set old [[$clock getNet] getName]
    $clock disconnect
    $clock connect $net
    utl::info FLW 987 "$gate_name/CLK moved from $old to [$net getName], $level levels up"
}

# ----------------------------------------------------------------------------
# Phase counter clock
# ----------------------------------------------------------------------------
# The falling-edge phase counter hangs on the scan_clk root, while in
# capture scan_clk reaches every other register through a phase gate, a
# clock multiplexer and a domain tree. On the third pass the counter's
# registers sat at 0.121 ns at SS against a mean of 0.563 ns for scan_clk's
# registers in capture (port skew 0.442 ns), and scan_en, counted from
# that mean, reached the counter 0.392 ns after its edge
# (runs/signoff_top_whole.rst). PHASE_COUNTER_DELAY_CELLS cells of
# PHASE_COUNTER_DELAY_CELL (about 70 ps each at SS) and one buffer that
# drives the eight registers now feed the counter's clock pins.
set counter_pins {}
foreach inst [$block getInsts] {
    if {![string match u_shift_phase/* [$inst getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL"} {
        lappend counter_pins $clock
    }
}
if {[llength $counter_pins] == 0} {
    utl::error FLW 990 "no u_shift_phase register found"
}
set counter_net [[lindex $counter_pins 0] getNet]
foreach pin $counter_pins {
    if {[$pin getNet] ne $counter_net} {
        utl::error FLW 991 "the phase counter's clock pins are on more than one net"
    }
}
set x_sum 0
set y_sum 0
foreach pin $counter_pins {
    lassign [[$pin getInst] getLocation] x y
    incr x_sum $x
    incr y_sum $y
}
set counter_x [expr {$x_sum / [llength $counter_pins]}]
set counter_y [expr {$y_sum / [llength $counter_pins]}]

set db [ord::get_db]
set delay_master  [$db findMaster $::env(PHASE_COUNTER_DELAY_CELL)]
set driver_master [$db findMaster BUFx4_ASAP7_75t_R]
if {$delay_master eq "NULL" || $driver_master eq "NULL"} {
    utl::error FLW 992 "phase counter delay cells not in the library"
}
set feed $counter_net
set stages [expr {$::env(PHASE_COUNTER_DELAY_CELLS) + 1}]
for {set stage 0} {$stage < $stages} {incr stage} {
    set master [expr {$stage == $stages - 1 ? $driver_master : $delay_master}]
    set cell [odb::dbInst_create $block $master clkdelay_shift_phase_$stage]
    set net  [odb::dbNet_create $block clknet_shift_phase_$stage]
    $net setSigType CLOCK
    [$cell findITerm A] connect $feed
    [$cell findITerm Y] connect $net
    $cell setLocation $counter_x $counter_y
    $cell setPlacementStatus PLACED
    set feed $net
}
foreach pin $counter_pins {
    $pin disconnect
    $pin connect $feed
}
utl::info FLW 993 "[llength $counter_pins] phase counter clock pins moved from\
    [$counter_net getName] behind $stages cells"

# ----------------------------------------------------------------------------
# Setup only in the tree stage's repair
# ----------------------------------------------------------------------------
# The shared repair below (flow/post_cts.tcl) meets setup and hold at both
# corners. At the top it runs before the balance (flow/bse_top/
# clock_balance.tcl) moves the register arrivals, and on the ninth pass its
# hold part put in 3,443 buffers, to which the fast session after the
# balance added 3,355: 9.159% of the top's cell area against 8%
# (runs/top_route.rst). Hold is left to the sessions after the balance
# (flow.mk, top-cts-run), which time it on the balanced tree: shift and
# capture at SS, the flow constraints at SS and FF.
if {[info commands ::repair_timing_helper_both] eq ""} {
    rename ::repair_timing_helper ::repair_timing_helper_both
}
proc ::repair_timing_helper {args} {
    utl::info FLW 994 "tree stage repair: setup only"
    ::repair_timing_helper_both -setup {*}$args
}

source $::env(FLOW_LIB)/post_cts.tcl
