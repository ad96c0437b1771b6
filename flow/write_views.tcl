# ============================================================================
# write_views.tcl : abstract LEF and Liberty of the partition
# ============================================================================

# One session per corner, because with several corners loaded every view
# gets the slow clock-to-output. VIEW_DB, VIEW_DIR and FLOW_CORNER select
# the database, the output folder and the corner. The constraints have no
# driving cell on the clock, which write_timing_model would count into
# every arc.
foreach name {VIEW_DB VIEW_DIR FLOW_CORNER} {
    if {![info exists ::env($name)]} {
        error "write_views.tcl: $name is not set"
    }
}

source $::env(PROJECT_ROOT)/flow/read_corner.tcl
read_db $::env(VIEW_DB)

# Once the tree is built the views carry its latency, and the port budgets
# count from the mean arrival at the registers
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
read_sdc $::env(PROJECT_ROOT)/constraints/bse_panel_views.sdc
source $::env(PROJECT_ROOT)/flow/setup.tcl

set spef [file rootname $::env(VIEW_DB)].spef
if {[file exists $spef]} {
    read_spef $spef
} else {
    utl::warn FLW 960 "no [file tail $spef], the view uses placement estimates"
    estimate_parasitics -placement
}

file mkdir $::env(VIEW_DIR)
write_timing_model -library_name bse_panel_$::env(FLOW_CORNER) \
    $::env(VIEW_DIR)/bse_panel_$::env(FLOW_CORNER).lib
# The abstract keeps the partition's merged shapes, not whole layers. With
# every occupied layer blocked, the top had no horizontal track over a
# partition, and each net from the spine to the strip had to pass the 12 um
# channel, where global routing overflowed. M6 is then 38% blocked.
if {$::env(FLOW_CORNER) eq "slow"} {
    write_abstract_lef $::env(VIEW_DIR)/bse_panel.lef
}
