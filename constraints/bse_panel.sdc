# ============================================================================
# bse_panel.sdc : partition constraints for every mode
# ============================================================================
# Units are ps and fF. The mode comes from sdc_mode, else SIGNOFF_MODE: func,
# bist, shift, capture, or flow (func timing with the test ports left free).

if {![info exists sdc_mode]} {
    set sdc_mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
}
if {![info exists sdc_clock_driver]} { set sdc_clock_driver 1 }
set test_clocked [expr {$sdc_mode in {shift capture}}]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
if {$test_clocked} {
    set clock_name   scan_clk
    set clock_period 5000.0
} else {
    set clock_name   core_clk
    set clock_period 904.2
}
create_clock -name $clock_name -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
switch $sdc_mode {
    func - bist {
        # Functional modes: scan muxes pass D and the scan outputs are held low
        set_case_analysis 0 [get_ports test_mode]
        set_case_analysis 0 [get_ports scan_en]
    }
    shift {
        # Shift: every scan flop takes SI on the scan clock
        set_case_analysis 1 [get_ports test_mode]
        set_case_analysis 1 [get_ports scan_en]
    }
    capture {
        # Capture: scan clock with the functional D path
        set_case_analysis 1 [get_ports test_mode]
        set_case_analysis 0 [get_ports scan_en]
    }
}

# ----------------------------------------------------------------------------
# Environment
# ----------------------------------------------------------------------------
set data_inputs [remove_from_collection [all_inputs] [get_ports clk]]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
if {$sdc_clock_driver} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 10 [all_outputs]

set_timing_derate -early 0.95 -late 1.05 -cell_delay -net_delay
# The SRAM model has a typical view only, so it takes 10% each way
set_timing_derate -early 0.90 -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock_name]

# Budgets come from the top floorplan at 904.2 ps. ing_ inputs leave the
# ingest register row and cross at most one partition on M7 (about P + 12 um),
# which takes 300 ps. fin_, wgt_, bist_ and rst_n come from the top strip over
# the channels, and par_, crs_ and bist_ outputs are registered at the channel
# crossing or in the strip, so each side of those paths gets 350 ps.
if {$test_clocked} {
    set_input_delay  {*}$outside -max 2000 $data_inputs
    set_input_delay  {*}$outside -min 0    $data_inputs
    set_output_delay {*}$outside -max 2000 [all_outputs]
    set_output_delay {*}$outside -min 0    [all_outputs]
} else {
    set ingest_inputs [get_ports ing_*]
    set strip_inputs  [remove_from_collection $data_inputs $ingest_inputs]
    set_input_delay  {*}$outside -max 300 $ingest_inputs
    set_input_delay  {*}$outside -min 0   $ingest_inputs
    set_input_delay  {*}$outside -max 350 $strip_inputs
    set_input_delay  {*}$outside -min 0   $strip_inputs
    set_output_delay {*}$outside -max 350 [all_outputs]
    set_output_delay {*}$outside -min 0   [all_outputs]
}
