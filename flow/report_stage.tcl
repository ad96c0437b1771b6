# ============================================================================
# report_stage.tcl : one-corner timing and clock report of a stage
# ============================================================================

# REPORT_DB, REPORT_SDC, REPORT_OUT and FLOW_CORNER as in report_timing.tcl.
# REPORT_PARASITICS is placement, global_routing or a SPEF file.
foreach name {REPORT_DB REPORT_SDC REPORT_OUT FLOW_CORNER REPORT_PARASITICS} {
    if {![info exists ::env($name)]} {
        error "report_stage.tcl: $name is not set"
    }
}

source $::env(PROJECT_ROOT)/flow/read_corner.tcl
read_db $::env(REPORT_DB)
source $::env(PROJECT_ROOT)/flow/setup.tcl
set ::clock_tree_built 1
# The parasitics come before the constraints, as sign-off reads them: the
# port budgets count from the register nearest the mean clock arrival,
# chosen when the constraints are read (at_mean_arrival). Read the other
# way round, the register was chosen on timing without wires, and the
# top's ports read up to 20.6 ps off at FF (runs/top_route.rst, eleventh
# pass). The constraints set the outputs' load ahead of that choice.
switch -glob $::env(REPORT_PARASITICS) {
    placement      { estimate_parasitics -placement }
    global_routing {
        if {![grt::have_routes]} {
            error "report_stage.tcl: [file tail $::env(REPORT_DB)] holds no global routes"
        }
        estimate_parasitics -global_routing
    }
    default        { read_spef $::env(REPORT_PARASITICS) }
}
read_sdc $::env(REPORT_SDC)

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
    incr cells
}
set dbu [$block getDbUnitsPerMicron]

set report [open $::env(REPORT_OUT) w]
puts $report [format "%-14s %10s" "corner" $::env(FLOW_CORNER)]
puts $report [format "%-14s %10.1f ps" "setup WNS" [expr {min(0.0, [sta::worst_slack_cmd max]) * 1e12}]]
puts $report [format "%-14s %10.1f ps" "setup TNS" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $report [format "%-14s %10.1f ps" "worst setup" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $report [format "%-14s %10.1f ps" "worst hold" [expr {[sta::worst_slack_cmd min] * 1e12}]]
puts $report [format "%-14s %10.1f ps" "hold TNS" [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
puts $report [format "%-14s %10d" "cells" $cells]
puts $report [format "%-14s %10.1f um2" "cell area" [expr {$cell_area / $dbu / $dbu}]]
close $report

# ----------------------------------------------------------------------------
# Clock and paths
# ----------------------------------------------------------------------------
report_clock_skew -setup -digits 1 >> $::env(REPORT_OUT)
report_clock_skew -hold -digits 1 >> $::env(REPORT_OUT)
report_clock_latency -digits 1 >> $::env(REPORT_OUT)
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $::env(REPORT_OUT)
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $::env(REPORT_OUT)
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORT_OUT)
puts [exec head -9 $::env(REPORT_OUT)]
