# ============================================================================
# report_timing.tcl : one-corner timing of a placed database
# ============================================================================

# REPORT_DB, REPORT_SDC and REPORT_OUT name the database, the mode's
# constraints and the report, and FLOW_CORNER the corner.
foreach name {REPORT_DB REPORT_SDC REPORT_OUT FLOW_CORNER} {
    if {![info exists ::env($name)]} {
        error "report_timing.tcl: $name is not set"
    }
}

source $::env(PROJECT_ROOT)/flow/read_corner.tcl
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
source $::env(PROJECT_ROOT)/flow/setup.tcl
estimate_parasitics -placement

set worst [sta::worst_slack_cmd max]
set total [sta::total_negative_slack_cmd max]
set hold  [sta::worst_slack_cmd min]
set report [open $::env(REPORT_OUT) w]
puts $report [format "%-14s %10.1f ps" "setup WNS" [expr {min(0.0, $worst) * 1e12}]]
puts $report [format "%-14s %10.1f ps" "setup TNS" [expr {$total * 1e12}]]
puts $report [format "%-14s %10.1f ps" "worst hold" [expr {$hold * 1e12}]]
puts $report [format "%-14s %10d" "cells" [llength [[ord::get_db_block] getInsts]]]
close $report

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $::env(REPORT_OUT)
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORT_OUT)
puts [exec head -4 $::env(REPORT_OUT)]
