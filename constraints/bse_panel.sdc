# ============================================================================
# bse_panel.sdc : partition clocks, modes and port budgets
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
if {![info exists sdc_mode]} {
    if {[info exists ::env(SIGNOFF_MODE)]} {
        set sdc_mode $::env(SIGNOFF_MODE)
    } else {
        error "bse_panel.sdc: set sdc_mode to func, bist, shift, capture or flow"
    }
}
if {$sdc_mode ni {func bist shift capture flow}} {
    error "bse_panel.sdc: unknown mode $sdc_mode"
}
if {![info exists sdc_clock_driver]} {
    set sdc_clock_driver 1
}
set test_clocked [expr {$sdc_mode in {shift capture}}]

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
if {$test_clocked} {
    set clock_name   scan_clk
    set clock_period 5000.0
} else {
    set clock_name   core_clk
    set clock_period 904.2
}
create_clock -name $clock_name -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks $clock_name]
set_clock_uncertainty -hold  8  [get_clocks $clock_name]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks $clock_name]
}

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# In shift and capture test_mode is left free. Inside the partition it reaches
# only clock-gate test enables and the scan-out gates, and OpenSTA passes no
# clock edge through an ICG whose test enable is held at 1.
switch $sdc_mode {
    func - bist {
        # Functional modes hold the scan outputs low
        set_case_analysis 0 [get_ports test_mode]
        # Functional modes take D into every scan flop
        set_case_analysis 0 [get_ports scan_en]
    }
    shift {
        # Shift takes SI into every scan flop
        set_case_analysis 1 [get_ports scan_en]
    }
    capture {
        # Capture takes D into every scan flop on the scan clock
        set_case_analysis 0 [get_ports scan_en]
    }
    flow {
        # Both left free in the flow, so that shift paths get hold repair too
    }
}

# ----------------------------------------------------------------------------
# Environment
# ----------------------------------------------------------------------------
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
if {$sdc_clock_driver} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM model has a typical view only, so it takes 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Budgets are the part of the period spent outside the partition at the top
# (P = 148 um, 12 um channels, 904.2 ps, SS with 5% derate).
#
#   Ingest inputs (ing_*), from the ingest register row on the north edge.
#   The worst copies (u_panel2, u_panel3) are fed over a north partition on
#   M7, which takes no repeaters (P + 12 = 160 um).
#     register clock to output         65 ps
#     broadcast buffers, four panels   50 ps
#     160 um of M7, driver included    50 ps
#     top register against mean        40 ps
#     margin                           95 ps
#     budget                          300 ps   (577 ps left inside)
#
#   Control inputs (fin_*, wgt_*, bist_start, rst_n, scan_*), from the strip
#   east of the partitions. The worst pin (u_panel0) is about 234 um away
#   through the horizontal channel and the spine, buffered in the channels.
#     register clock to output         65 ps
#     fan-out to four panels           50 ps
#     234 um buffered                 110 ps
#     top register against mean        40 ps
#     margin                           85 ps
#     budget                          350 ps   (527 ps left inside)
#
#   Outputs (par_*, crs_*, bist_*), registered at the channel crossing
#   (par_*) or in the strip. The worst pin is again about 234 um away.
#     234 um buffered                 110 ps
#     top register setup               20 ps
#     top register against mean        40 ps
#     margin                          180 ps
#     budget                          350 ps   (527 ps left inside)
#
#   Shift and capture, every port: 2000 ps at the top pins by the
#   specification's budget, and 400 ps for the route between the south edge
#   and the partition pin, so 2400 ps each side of 5000 ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock_name]

set ingest_inputs  [get_ports ing_*]
set control_inputs [get_ports * -filter "direction == input && name != clk && name !~ ing_*"]

if {$test_clocked} {
    set_input_delay  {*}$outside -max 2400 $data_inputs
    set_input_delay  {*}$outside -min 0    $data_inputs
    set_output_delay {*}$outside -max 2400 [all_outputs]
    set_output_delay {*}$outside -min 0    [all_outputs]
} else {
    # Ingest
    set_input_delay  {*}$outside -max 300 $ingest_inputs
    set_input_delay  {*}$outside -min 0   $ingest_inputs

    # Fine read, coarse take, weights, BIST, reset and scan
    set_input_delay  {*}$outside -max 350 $control_inputs
    set_input_delay  {*}$outside -min 0   $control_inputs

    # Partials, coarse powers, BIST status and scan outputs
    set_output_delay {*}$outside -max 350 [all_outputs]
    set_output_delay {*}$outside -min 0   [all_outputs]
}
