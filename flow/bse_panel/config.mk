# ============================================================================
# config.mk : bse_panel partition flow settings
# ============================================================================

export DESIGN_NAME  = bse_panel
export PLATFORM     = asap7
export PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_LIB     = $(PROJECT_ROOT)/flow
export BLOCK_FLOW   = $(FLOW_LIB)/bse_panel

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
PANEL_MODULES = bse_panel bse_panel_ingest bse_coarse_power bse_panel_csa bse_dft4x4 \
                bse_fine_mac bse_mbist bse_sram_256x128 bse_clock_gate

export VERILOG_FILES      = $(foreach module,$(PANEL_MODULES),$(PROJECT_ROOT)/rtl/$(module).v)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PROJECT_ROOT)/constraints/bse_panel_flow.sdc
export FLOW_SDC_FILE      = $(SDC_FILE)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

export LAYER_PARASITICS_FILE = $(FLOW_LIB)/setup.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Hierarchy is kept down to the smallest module so that cells keep their
# module's name. The stock adder map and ABC's own pass are slower here.
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export ABC_CLOCK_PERIOD_IN_PS  = 904.2

# ----------------------------------------------------------------------------
# Corners for every repair step
# ----------------------------------------------------------------------------
export CORNERS            = slow fast
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SETUP_SLACK_MARGIN = 0
# Hold is repaired with 15 ps in hand, because extraction after routing
# took 13.7 ps from the 10 ps margin of the first routed pass.
export HOLD_SLACK_MARGIN  = 15

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Side P of the square partition at 54% utilization, from the pass to
# placement at FINE_MULTS = 4 (24,464 logic cells synthesized, 2,692 scan
# flops, side 145.8 um, 55.1% placed):
#   placed cells with scan flops and taps   4,001 um2
#   tree, hold buffers and repair, 10%        400 um2
#   SRAMs, 5 x 16.72 x 84 um                7,022 um2
#   core area at 54%                       21,154 um2   (539 rows, 145.53 um)
# The core edge sits 2.16 um inside the die (8 rows, 40 sites, 45 M4
# tracks), so P = 145.53 + 4.32 um.
export PANEL_SIDE     ?= 149.85
export CORE_MARGIN_UM  = 2.16
export DIE_AREA        = 0 0 $(PANEL_SIDE) $(PANEL_SIDE)
export CORE_AREA       = $(CORE_MARGIN_UM) $(CORE_MARGIN_UM) \
                         $(shell awk 'BEGIN { printf "%.3f %.3f", $(PANEL_SIDE) - $(CORE_MARGIN_UM), $(PANEL_SIDE) - $(CORE_MARGIN_UM) }')

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5

export MACRO_PLACEMENT_TCL = $(BLOCK_FLOW)/floorplan.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export SRAM_PIN_CHANNEL    = 9.0
export SRAM_BACK_GAP       = 1.08

export SCAN_CHAINS        = 8
export POST_FLOORPLAN_TCL = $(FLOW_LIB)/scan_swap.tcl

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
export PDN_TCL      = $(BLOCK_FLOW)/pdn.tcl
export POST_PDN_TCL = $(FLOW_LIB)/check_supply.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY_LB_ADDON        = 0.20
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_LIB)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(BLOCK_FLOW)/pins.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_LIB)/check_constraints.tcl
export POST_RESIZE_TCL               = $(FLOW_LIB)/repair_place.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_LIB)/place_finish.tcl
export SKIP_REPORT_METRICS           = 1

# Placed-floorplan check, before the tree and repair add their area
export CHECK_UTILIZATION  = 48 56
export CHECK_NORTH_PINS   = ing_*
export CHECK_PIN_CHANNELS = 2

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Repair waits for the constraints to be read on the built tree, and SRAM
# clock pins stay off the net while the tree is built.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_LIB)/sram_clock_detach.tcl
export POST_CTS_TCL           = $(FLOW_LIB)/post_cts.tcl

# SRAMs are clocked from two buffer stages above their nearest leaf, about
# 60 ps ahead of the registers at SS (derived in runs/panel_cts.rst).
export SRAM_CLOCK_LEVELS      = 3
