# ============================================================================
# connect_supply.tcl : supplies of cells added since the grid
# ============================================================================

# Buffers from placement and repair join no supply net until global_connect
# runs again. The check then also traces every placed cell to the grid.
global_connect
set supply_check_placed 1
source $::env(FLOW_LIB)/check_supply.tcl
