# ============================================================================
# check_sram_clock.tcl : every SRAM clocked from the clk port
# ============================================================================

# Follows each macro clock pin up through buffers and stops with an error
# unless it reaches the clock port ungated. Sourced after the SRAM clock
# pins are hung on the tree, or run alone on CHECK_DB.
if {[info exists ::env(CHECK_DB)]} {
    read_db $::env(CHECK_DB)
}

set failures 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set net  [[$inst findITerm clk] getNet]
    set path [$inst getName]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    set ports {}
    if {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            lappend ports [$bterm getName]
        }
    }
    if {"clk" ni $ports} {
        set source [expr {$driver eq "" ? "nothing" : [$driver getName]}]
        utl::warn FLW 975 "[$inst getName]/clk is driven from $source, not from the clk port"
        incr failures
    }
}
if {$failures} {
    utl::error FLW 976 "$failures SRAM clock pins are not on the clk tree"
}
utl::info FLW 977 "every SRAM clock pin reaches the clk port through buffers only"
