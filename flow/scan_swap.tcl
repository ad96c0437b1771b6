# ============================================================================
# scan_swap.tcl : replace plain flops with ASAP7 scan flops
# ============================================================================

# ORFS scan_replace crashes on this platform, so the swap is done here on the
# database. DFFHQN maps one to one onto SDFH (same QN output and drive). SE
# joins scan_en now, and SI stays open until scan_stitch.tcl orders chains.
set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    utl::error FLW 910 "port scan_en has no net"
}

set exclude {}
if {[info exists ::env(SCAN_EXCLUDE)]} {
    set exclude $::env(SCAN_EXCLUDE)
}

set swapped 0
set kept    {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set name [$inst getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
        if {[[$inst getMaster] isSequential]} {
            lappend kept "$name ($master_name)"
        }
        continue
    }
    set excluded 0
    foreach pattern $exclude {
        if {[string match $pattern $name]} {
            set excluded 1
        }
    }
    if {$excluded} {
        lappend kept "$name (excluded)"
        continue
    }

    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}] $name]
    dict for {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

utl::info FLW 911 "scan swap: $swapped flops now SDFH, [llength $kept] sequential cells kept"
foreach entry $kept {
    puts "  kept $entry"
}
if {$swapped == 0} {
    utl::error FLW 912 "no flop was swapped"
}
