# ============================================================================
# pre_resize.tcl : bse_top netlist edits on the globally placed design
# ============================================================================
# Sourced before repair_design in placement (PRE_RESIZE_TCL): the straight
# crossings over the partitions, then the scan enable tree and the scan
# port buffers.
source $::env(BLOCK_FLOW)/bus_place.tcl
source $::env(BLOCK_FLOW)/test_nets.tcl
