# ============================================================================
# bse_top_flow.sdc : top constraints for the implementation flow
# ============================================================================

# The flow copies this file into its results folder, so the sources are
# found through the environment. Names that match nothing stop the flow.
set sdc_mode flow
source $::env(FLOW_LIB)/strict_sdc.tcl
read_strict_sdc $::env(PROJECT_ROOT)/constraints/bse_top.sdc
