# ============================================================================
# setup.tcl : layer parasitics for every stage
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M5 and above (19 ohm/um), so clock nets take M5's figures.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the grid analysis
# of the top. These are the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
