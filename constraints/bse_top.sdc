# ============================================================================
# bse_top.sdc : top clocks, modes and port budgets
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
if {![info exists sdc_mode]} {
    if {[info exists ::env(SIGNOFF_MODE)]} {
        set sdc_mode $::env(SIGNOFF_MODE)
    } else {
        error "bse_top.sdc: set sdc_mode to func, bist, shift, capture or flow"
    }
}
if {$sdc_mode ni {func bist shift capture flow}} {
    error "bse_top.sdc: unknown mode $sdc_mode"
}
set test_clocked [expr {$sdc_mode in {shift capture}}]
set tree_built   [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# ----------------------------------------------------------------------------
# core_clk, lite_clk and s_axil_aclk
# ----------------------------------------------------------------------------
if {!$test_clocked} {
    create_clock -name core_clk -period 904.2 [get_ports core_clk]

    # lite_clk is the ICG output enabled every second core cycle, so it is
    # high for half a core period out of two (edges 1, 2 and 5 of core_clk)
    create_generated_clock -name lite_clk -master_clock core_clk \
        -source [get_pins u_lite_clk_gate/u_icg/CLK] -edges {1 2 5} \
        [get_pins u_lite_clk_gate/u_icg/GCLK]

    # The AXI4-Lite clock is lite_clk forwarded on its output port
    create_generated_clock -name s_axil_aclk -master_clock lite_clk \
        -source [get_pins u_lite_clk_gate/u_icg/GCLK] -divide_by 1 \
        [get_ports s_axil_aclk]
}

# ----------------------------------------------------------------------------
# scan_clk and the shift phases
# ----------------------------------------------------------------------------
# The phase counter runs on scan_clk in every mode
create_clock -name scan_clk -period 5000 [get_ports scan_clk]

if {$sdc_mode eq "shift"} {
    for {set phase 0} {$phase < 5} {incr phase} {
        set rise [expr {2 * $phase + 1}]
        # In shift, gate k passes scan_clk cycle k of every five, so phase k
        # rises at edge 2k + 1 and repeats every 25 ns
        create_generated_clock -name scan_ph$phase -master_clock scan_clk \
            -source [get_pins u_scan_ph_gate$phase/u_icg/CLK] \
            -edges [list $rise [expr {$rise + 1}] [expr {$rise + 10}]] \
            [get_pins u_scan_ph_gate$phase/u_icg/GCLK]
    }
}

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {$tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# In shift and capture the clock multiplexers are held at their test input
# by case analysis on their select pins, and test_mode itself is left free.
# It also reaches the test enables of clock gates (u_lite_clk_gate and those
# inside the partitions), and OpenSTA passes no clock edge through an ICG
# whose enable is held at 1.
set mux_select_test   [get_pins u_clk_mux*/u_mux/B2]
set mux_select_normal [get_pins u_clk_mux*/u_mux/A2]
switch $sdc_mode {
    func - bist {
        # Functional modes pass core_clk through every multiplexer
        set_case_analysis 0 [get_ports test_mode]
        # Functional modes take D into every scan flop
        set_case_analysis 0 [get_ports scan_en]
        # Functional modes never take scan data, while the library still
        # checks SI against core_clk, to which scan_in is asynchronous
        set_case_analysis 0 [get_ports scan_in*]
    }
    shift {
        # Shift passes the phase clocks through the multiplexers
        set_case_analysis 1 $mux_select_test
        # The inverted select of the same multiplexers
        set_case_analysis 0 $mux_select_normal
        # Shift takes SI into every scan flop
        set_case_analysis 1 [get_ports scan_en]
    }
    capture {
        # Capture passes scan_clk through every gate and multiplexer. scan_en
        # is left free because at 0 it would hold the phase gates' enables at
        # 1, so shift paths are timed in capture too, which only adds checks.
        set_case_analysis 1 $mux_select_test
        # The inverted select of the same multiplexers
        set_case_analysis 0 $mux_select_normal
    }
    flow {
        # The flow times the functional clocks with the test ports left free
        set_case_analysis 0 $mux_select_test
        # The inverted select of the same multiplexers
        set_case_analysis 1 $mux_select_normal
        # With scan_en free, its paths to the phase gates cross from the
        # core_clk budget into scan_clk, which is asynchronous to core_clk
        set_clock_groups -asynchronous -group [get_clocks {core_clk lite_clk s_axil_aclk}] \
            -group [get_clocks scan_clk]
        # The flow times the slow and fast corners in one session, where
        # OpenSTA takes a generated clock's source latency from the fast
        # corner while its targets see the slow one: after the top's tree,
        # hold read up to -364 ps on every path that starts or ends on
        # lite_clk or s_axil_aclk, about 150 ps of it from that mix, and
        # hold repair ran out of buffers (RSZ-0060). The flow leaves hold on
        # these clocks to the sign-off modes, which load one corner at a time,
        # and to the repair on the routed database (flow/bse_top/eco.tcl),
        # which also loads one corner a session and sets flow_one_corner.
        if {![info exists ::flow_one_corner] || !$::flow_one_corner} {
            set_false_path -hold -from [get_clocks {lite_clk s_axil_aclk}]
            set_false_path -hold -to   [get_clocks {lite_clk s_axil_aclk}]
        }
    }
}

# ----------------------------------------------------------------------------
# Environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM models have a typical view only, so they take 10% each way
set sram_cells [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
set reset_ports [get_ports {core_rst_n s_axil_aresetn}]
if {$test_clocked} {
    set_input_delay -clock scan_clk 0 $reset_ports
} else {
    set_input_delay -clock core_clk 0 [get_ports core_rst_n]
    set_input_delay -clock lite_clk 0 [get_ports s_axil_aresetn]
}
# Both resets are asserted asynchronously and enter two-register
# synchronizers, so they are bound to one core period
set_max_delay 904.2 -ignore_clock_latency -from $reset_ports
# and have no hold check at the first synchronizer stage
set_false_path -hold -from $reset_ports

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set scan_inputs  [get_ports {scan_in* scan_en test_mode}]
set scan_outputs [get_ports scan_out*]

# Test port budgets count from the mean clock arrival at the registers
# that take them. In shift these are the registers of the phase clocks,
# which reach them through a phase gate and a clock multiplexer, about
# 0.12 ns later than core_clk in the functional modes; the shift budgets
# count from phase 0, which clocks the top's own registers. Ports that
# reach the other phases get 5 to 20 ns more in setup and no same-edge
# hold check. In the other modes scan_clk's registers are the phase
# counter, and in capture every register.
if {$sdc_mode eq "shift"} {
    set scan_outside [at_mean_arrival scan_ph0]
} else {
    set scan_outside [at_mean_arrival scan_clk]
}

if {$test_clocked} {
    # Every port, 2000 ps each side
    set data_inputs [get_ports * -filter "direction == input && name != scan_clk && name != core_rst_n && name != s_axil_aresetn"]
    set_input_delay  {*}$scan_outside -max 2000 $data_inputs
    set_input_delay  {*}$scan_outside -min 0    $data_inputs
    set_output_delay {*}$scan_outside -max 2000 [all_outputs]
    set_output_delay {*}$scan_outside -min 0    [all_outputs]

    # s_axil_aclk carries the domain-0 test clock here, which the tester
    # does not sample, so the clock-as-data path to it is false
    set_false_path -to [get_ports s_axil_aclk]
} else {
    set outside [at_mean_arrival core_clk]

    # Ingest stream
    set_input_delay  {*}$outside -max 360 [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid}]
    set_input_delay  {*}$outside -min 0   [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid}]
    set_output_delay {*}$outside -max 360 [get_ports s_axis_tready]
    set_output_delay {*}$outside -min 0   [get_ports s_axis_tready]

    # Results stream
    set_input_delay  {*}$outside -max 450 [get_ports m_axis_tready]
    set_input_delay  {*}$outside -min 0   [get_ports m_axis_tready]
    set_output_delay {*}$outside -max 450 [get_ports {m_axis_tdata* m_axis_tlast m_axis_tvalid}]
    set_output_delay {*}$outside -min 0   [get_ports {m_axis_tdata* m_axis_tlast m_axis_tvalid}]

    # Downlink bus
    set_input_delay  {*}$outside -max 400 [get_ports dl_in_*]
    set_input_delay  {*}$outside -min 0   [get_ports dl_in_*]
    set_output_delay {*}$outside -max 400 [get_ports dl_out_*]
    set_output_delay {*}$outside -min 0   [get_ports dl_out_*]

    # AXI4-Lite, counted from the forwarded clock at its pin
    set lite_inputs  [get_ports * -filter "direction == input && name =~ s_axil_* && name != s_axil_aresetn"]
    set lite_outputs [get_ports * -filter "direction == output && name =~ s_axil_* && name != s_axil_aclk"]
    set_input_delay  -clock s_axil_aclk -max 900 $lite_inputs
    set_input_delay  -clock s_axil_aclk -min 0   $lite_inputs
    set_output_delay -clock s_axil_aclk -max 900 $lite_outputs
    set_output_delay -clock s_axil_aclk -min 0   $lite_outputs

    # The forwarded clock pin takes the same budget against lite_clk, which
    # bounds the insertion delay of lite_clk to the pin
    set_output_delay -clock lite_clk -max 900 [get_ports s_axil_aclk]
    set_output_delay -clock lite_clk -min 0   [get_ports s_axil_aclk]

    # Scan ports
    if {$sdc_mode eq "flow"} {
        # The flow leaves test_mode free, so the chain ends are timed as
        # control ports of core_clk to get buffers and hold repair
        set_input_delay  {*}$outside -max 350 $scan_inputs
        set_input_delay  {*}$outside -min 0   $scan_inputs
        # scan_en changes only while the clocks stand, between shift and
        # capture, and test_mode is held in every mode; the shift and capture
        # modes time both against scan_clk with the 2000 ps budget, and the
        # others hold them by case analysis. At the core period scan_en read
        # -341 ps to the ingest registers on the north edge, 330 um from its
        # pin, and test_mode -232 ps to the lite_clk gate at the root of the
        # tree, requirements that no mode has. Their hold stays timed, so
        # that the chains get hold repair.
        set_false_path -setup -from [get_ports {scan_en test_mode}]
        set_output_delay {*}$outside -max 350 $scan_outputs
        set_output_delay {*}$outside -min 0   $scan_outputs
    } else {
        set_input_delay  {*}$scan_outside -max 2000 $scan_inputs
        set_input_delay  {*}$scan_outside -min 0    $scan_inputs
        set_output_delay {*}$scan_outside -max 2000 $scan_outputs
        set_output_delay {*}$scan_outside -min 0    $scan_outputs
    }
}
