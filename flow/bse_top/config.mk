# ============================================================================
# config.mk : bse_top flow settings
# ============================================================================

export DESIGN_NAME  = bse_top
export PLATFORM     = asap7
export PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_LIB     = $(PROJECT_ROOT)/flow
export BLOCK_FLOW   = $(FLOW_LIB)/bse_top
export PANEL_VIEWS  = $(PROJECT_ROOT)/build/flow/bse_panel/views

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
# The partition is a black box here, timed by the views of its own run. Its
# RTL is still read, since the black box takes its ports from there.
export VERILOG_FILES      = $(wildcard $(PROJECT_ROOT)/rtl/*.v)
export SYNTH_BLACKBOXES   = bse_panel
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PROJECT_ROOT)/constraints/bse_top_flow.sdc
export FLOW_SDC_FILE      = $(SDC_FILE)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PANEL_VIEWS)/bse_panel.lef
# The partition's SRAM view is listed too, because slang checks every module
# it reads, the partition's own wrappers included.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

export LAYER_PARASITICS_FILE = $(FLOW_LIB)/setup.tcl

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
export SYNTH_CANONICALIZE_TCL  = $(BLOCK_FLOW)/synth.tcl

# ----------------------------------------------------------------------------
# Corners for every repair step
# ----------------------------------------------------------------------------
export CORNERS            = slow fast
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PANEL_VIEWS)/bse_panel_slow.lib
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PANEL_VIEWS)/bse_panel_fast.lib
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 10

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Outline from the partition side P = 149.85 um. The core sits 1.08 um
# (4 rows) inside the die, so that the outer rails get their vias. The
# channels are whole rows and sites within the 12 um allowed.
#   channel      44 rows                                       11.88 um
#   spine        222 sites                                     11.988 um
#   core height  south row 6.21 + 2P + channel + north row 12,
#                rounded up to 1,222 rows                      329.94 um
#   die height   329.94 + 2 x 1.08                             332.10 um
#   die width    1.2 x 332.10, whole sites in the core         398.52 um
#   strip        die width - 1.08 - 2P - spine                 85.752 um
export PANEL_SIDE   = 149.85
export TOP_CHANNEL  = 11.88
export TOP_SPINE    = 11.988
export TOP_SOUTH    = 6.21
export DIE_AREA     = 0 0 398.52 332.10
export CORE_AREA    = 1.08 1.08 397.44 331.02

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
export IO_PLACER_H           = M6
export IO_PLACER_V           = M7

# The ingest data register row spans 2 x 64 um over the spine on the north
# edge; the ingest control takes 30 um at the north end of the strip
# (floorplan.tcl).
export INGEST_ROW_HALF       = 64
export INGEST_CONTROL_HEIGHT = 30
export INGEST_BUFFER         = BUFx6f_ASAP7_75t_L

# The AXI4-Lite slave and bridge (2,229 cells, 308 um2 before repair) in a
# region at the south end of the strip, their pins below it (floorplan.tcl,
# pins.tcl). At 40 by 34 um global placement diverged (GPL-0307).
export AXIL_REGION_WIDTH     = 70
export AXIL_REGION_HEIGHT    = 60

export MACRO_PLACEMENT_TCL = $(BLOCK_FLOW)/floorplan.tcl
export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 1

# The top's chains take scan ports 32 to 39, after the partitions' 32.
# The synchronizers and the shift-phase counter stay out of the chains
export SCAN_CHAINS        = 8
export SCAN_PORT_OFFSET   = 32
export SCAN_EXCLUDE       = u_core_reset_sync/* u_axil_reset_sync/* u_axil_reset_sync_core/* u_shift_phase/*
export POST_FLOORPLAN_TCL = $(FLOW_LIB)/scan_swap.tcl

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
export PDN_TCL      = $(BLOCK_FLOW)/pdn.tcl
export POST_PDN_TCL = $(FLOW_LIB)/check_supply.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Timing waits for the tree. Before it the clock is ideal while the
# partitions' views carry their own insertion delay (285 ps at SS) in every
# arc, so each path at a partition reads up to 285 ps pessimistic and repair
# would chase misses that are not there.
export PLACE_DENSITY                 = 0.55

# The placer's routability loop (RUDY estimate, cell inflation and a
# restart of every region from its snapshot each round) took 8 rounds on
# the third pass. After the rank list's change it took 25, the estimate
# moving only between 1.126 and 1.187, and the density penalty grew until
# the main region diverged (GPL-0305). At 14.6% utilization the top's
# congestion comes from its pins and buses, which pins.tcl and
# bus_place.tcl place, so the loop is off.
export GPL_ROUTABILITY_DRIVEN        = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_LIB)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(BLOCK_FLOW)/pins.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_LIB)/check_constraints.tcl
export PRE_RESIZE_TCL                = $(BLOCK_FLOW)/pre_resize.tcl
export POST_DETAIL_PLACE_TCL         = $(BLOCK_FLOW)/place_finish.tcl

# The pin placer keeps 2 um either side of the clock pins free (spine_x =
# 1.08 + 149.85 + 11.988 / 2 = 156.924 um, pins at spine_x -/+ 1 um,
# pins.tcl). On the fourth pass it put s_axil_wdata[3] and [6] on the M7
# tracks next to scan_clk, and the router left two M7 spacing violations
# between them (runs/top_route.rst).
export PLACE_PINS_ARGS = -exclude bottom:153.9-159.9

# Scan enable tree, trees for the other nets over HIGH_FANOUT loads, and
# scan port buffers (test_nets.tcl): scan_en's 7,276 loads in groups of at
# most 32 within TREE_LEAF_SPAN um, each group's buffer and the buffers
# above it in groups of 8. The fifth pass built trees from 128 loads (20
# nets), which lengthened the reset's path into the AXI4-Lite bridge (SS
# setup -435 ps at global route against -174 ps from 200 loads); with the
# bridge in its own region and trees from 200 loads again, a trial read
# -162 ps there, with TNS -929 ps (runs/top_route.rst).
export SCAN_EN_LEAF_FANOUT   = 32
export SCAN_EN_BRANCH_FANOUT = 8
export SCAN_EN_LEAF_BUFFER   = BUFx6f_ASAP7_75t_L
export SCAN_EN_BRANCH_BUFFER = BUFx12f_ASAP7_75t_L
export SCAN_PORT_BUFFER      = BUFx4_ASAP7_75t_L
export HIGH_FANOUT           = 200
export TREE_LEAF_SPAN        = 40
export SKIP_REPORT_METRICS           = 1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The hub moves to the crossing and the SRAM clock pins stay off the net
# while the tree is built. The tree builder's latency balancing is off: it
# balanced every sink to the partitions' insertion delay with chains of
# delay buffers, 800 ps deep at the top's registers. Fed straight from the
# hub, the partition pins come about 190 ps ahead of the top's registers
# at SS, against 285 ps of insertion inside the partition (runs/top_cts.rst).
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -no_insertion_delay
export PRE_CTS_TCL            = $(BLOCK_FLOW)/clock_hub.tcl
export POST_CTS_TCL           = $(BLOCK_FLOW)/post_cts.tcl
export SRAM_CLOCK_LEVELS      = 3
export PANEL_CLOCK_BUFFER     = BUFx24_ASAP7_75t_L
export PANEL_CLOCK_STAGES     = 6

# Levels each clock gate moves up the built tree (runs/top_cts.rst): the
# lite_clk gate to the root of domain 0, the combiner ring and result
# buffer gates three levels above their leaves.
export CLOCK_GATE_LEVELS      = u_lite_clk_gate/u_icg 7 \
                                u_core/u_fine/u_combiner/u_ring_gate/u_icg 3 \
                                u_core/u_fine/u_results/u_buffer_gate/u_icg 3

# The phase counter's clock is delayed to the mean arrival of scan_clk's
# registers in capture, 0.44 ns later than its place on the root at SS
# (flow/bse_top/post_cts.tcl): six cells of about 70 ps and a driver.
export PHASE_COUNTER_DELAY_CELL  = HB4xp67_ASAP7_75t_R
export PHASE_COUNTER_DELAY_CELLS = 6

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
# The stock global router (FastRoute) read every gcell over a partition as
# closed on some vertical layer and ended with 15,000 overflows there, with
# M2 to M5 closed over the partitions or not, while CUGR on the same
# placement leaves M7 over the partitions without overflow and about 1,600
# tracks over in the north row (runs/top_route.rst). CUGR routes the top,
# and what overflow is left goes to the detailed router. Repair on its
# routes stopped at once (RSZ-0074, a route that reaches one of two pins),
# so repair waits for the routed database (top-eco, flow/bse_top/eco.tcl).
export GLOBAL_ROUTE_ARGS       = -use_cugr -allow_congestion -verbose
export SKIP_INCREMENTAL_REPAIR = 1

# ASAP7 has no antenna rules, and the repair's own rerouting dropped the
# global routes of the first, congested pass (EST-0005 after it).
export SKIP_ANTENNA_REPAIR     = 1

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
# Eight rounds. On the third pass the count fell from 6,980 after round 0
# to 11 at round 6 and stayed there to round 20, six minutes a round, on
# markers at partition pins (runs/top_route.rst). What is left is rerouted
# net by net in the ECO stage.
export DETAILED_ROUTE_END_ITERATION = 8

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
export ADDITIONAL_GDS = $(PROJECT_ROOT)/build/flow/bse_panel/results/asap7/bse_panel/base/6_final.gds

# Cells that global placement left inside the AXI4-Lite region without
# belonging to it (port and tree buffers) must leave it in legalization:
# at the default reach (500 sites, 100 rows) eight could not (DPL-0036)
export DETAIL_PLACEMENT_ARGS = -max_displacement {60 40}
