# ============================================================================
# scan_swap.tcl : replace plain flops with ASAP7 scan flops
# ============================================================================
# DFFHQN maps one to one onto SDFH (same QN polarity and drive). SE goes to
# the scan_en port now. SI stays open until scan_stitch.tcl orders the chains.

set block [ord::get_db_block]
set db    [ord::get_db]

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { utl::error FLW 910 "port $name is missing" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

set scan_enable [port_net $block scan_en]
if {[info exists ::env(SCAN_EXCLUDE)]} { set exclude $::env(SCAN_EXCLUDE) } else { set exclude {} }

set swapped 0
set skipped {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
        if {[string match DFF* $master_name] || [string match DHL* $master_name]} { lappend skipped [$inst getName] }
        continue
    }
    set name [$inst getName]
    set keep 0
    foreach pattern $exclude { if {[string match $pattern $name]} { set keep 1 } }
    if {$keep} { lappend skipped $name; continue }

    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set connections [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $connections { [$scan_inst findITerm $pin] connect $net }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

utl::info FLW 911 "scan swap: $swapped flops now SDFH, [llength $skipped] left as they were"
foreach name $skipped { puts "  not swapped: $name" }
