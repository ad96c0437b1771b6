# ============================================================================
# post_cts.tcl : port budgets on the built tree, then repair
# ============================================================================

# Port delays count from the mean clock arrival at the registers, which is
# known only now, so the constraints are read again before any repair.
# SDC_FILE is unset by this stage, hence the flow's own name for it.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
