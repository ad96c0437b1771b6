# ============================================================================
# config.mk : bse_panel partition flow settings
# ============================================================================

export DESIGN_NAME     = bse_panel
export PLATFORM        = asap7
export PROJECT_ROOT   ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_LIB        = $(PROJECT_ROOT)/flow
export BLOCK_FLOW      = $(FLOW_LIB)/bse_panel
export BLOCK_BUILD    ?= $(PROJECT_ROOT)/build/flow/bse_panel

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
PANEL_RTL := $(wildcard $(PROJECT_ROOT)/rtl/bse_panel*.sv $(PROJECT_ROOT)/rtl/bse_panel*.v)
ifeq ($(PANEL_RTL),)
export VERILOG_FILES   = $(PROJECT_ROOT)/build/stub/bse_panel_stub.sv
else
export VERILOG_FILES   = $(filter-out %/bse_top.sv %/bse_top.v,$(wildcard $(PROJECT_ROOT)/rtl/*.sv $(PROJECT_ROOT)/rtl/*.v))
endif
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE        = $(BLOCK_BUILD)/flow.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export ABC_CLOCK_PERIOD_IN_PS  = 904.2

# Slow and fast corners for every repair step
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Partition side, set from the synthesized area (doc in flow/README.md)
export PANEL_SIDE      ?= 152.28
export CORE_MARGIN_UM   = 1.08
export DIE_AREA         = 0 0 $(PANEL_SIDE) $(PANEL_SIDE)
export CORE_AREA        = $(CORE_MARGIN_UM) $(CORE_MARGIN_UM) \
                          $(shell echo "$(PANEL_SIDE) - $(CORE_MARGIN_UM)" | bc) \
                          $(shell echo "$(PANEL_SIDE) - $(CORE_MARGIN_UM)" | bc)

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6
export IO_PLACER_H         = M4
export IO_PLACER_V         = M5

export MACRO_PLACEMENT_TCL = $(BLOCK_FLOW)/floorplan.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(BLOCK_FLOW)/pdn.tcl

export SCAN_CHAINS          = 8
export POST_FLOORPLAN_TCL   = $(FLOW_LIB)/scan_swap.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY_LB_ADDON        = 0.10
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_LIB)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(BLOCK_FLOW)/pins.tcl
export SKIP_REPORT_METRICS           = 1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_LIB)/post_cts.tcl
