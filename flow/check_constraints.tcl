# ============================================================================
# check_constraints.tcl : stop on unconstrained endpoints or loops
# ============================================================================

if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]} {
    utl::error FLW 950 "check_setup found unclocked registers, unconstrained endpoints or loops"
}
utl::info FLW 951 "every endpoint is constrained"
