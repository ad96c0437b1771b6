# ============================================================================
# flow.mk : physical flow targets for bse_panel and bse_top
# ============================================================================

FLOW_HOME  ?= /opt/orfs/flow
FLOW_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_BUILD := $(FLOW_ROOT)/build/flow
FLOW_MK    := $(lastword $(MAKEFILE_LIST))

FLOW_CORES  ?= 4
SYNTH_CORES ?= 2

# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 has no scan twin. Scan flops stay usable for sizing after
# the swap, because dfflibmap never picks a flop with a scan mux.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# SLVT is kept out of synthesis and left to timing repair, which swaps it in
# only where a path needs it. Mapped freely, ABC made 37% of the cells SLVT.
SYNTH_DONT_USE := $(FLOW_DONT_USE) *_ASAP7_75t_SL

# $(call orfs,BLOCK,TARGETS,CORES,DONT_USE). Floorplan and placement run as
# ORFS do- steps, which never rebuild an older stage, so synthesis always
# takes the synthesis list above.
define orfs
	mkdir -p $(FLOW_BUILD)/$(1)
	OMP_NUM_THREADS=$(3) $(MAKE) -C $(FLOW_HOME) --no-print-directory \
	  DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk \
	  WORK_HOME=$(FLOW_BUILD)/$(1) PROJECT_ROOT=$(FLOW_ROOT) \
	  NUM_CORES=$(3) DONT_USE_CELLS='$(4)' $(2)
endef

PANEL_RESULTS := $(FLOW_BUILD)/bse_panel/results/asap7/bse_panel/base
PANEL_VIEWS   := $(FLOW_BUILD)/bse_panel/views
TOP_RESULTS   := $(FLOW_BUILD)/bse_top/results/asap7/bse_top/base
TOP_REPORTS   := $(FLOW_BUILD)/bse_top/reports/asap7/bse_top/base
PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7
PANEL_MACROS  := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Sessions outside ORFS
FLOW_ENV = PROJECT_ROOT=$(FLOW_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) OMP_NUM_THREADS=$(FLOW_CORES)

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
.PHONY: panel-synth panel-floorplan panel-place panel-timing
.PHONY: panel-cts panel-grt panel-route panel-final panel-views
.PHONY: panel-place-run panel-cts-run panel-grt-run panel-route-run panel-final-run panel-views-run
.PHONY: check-floorplan check-floorplan-bad check-sram-clock check-sram-clock-bad
panel-synth:
	$(call orfs,bse_panel,synth,$(SYNTH_CORES),$(SYNTH_DONT_USE))
	cp -p $(PANEL_RESULTS)/1_2_yosys.v $(PANEL_RESULTS)/1_synth.v

panel-floorplan: panel-synth
	$(call orfs,bse_panel,do-floorplan,$(FLOW_CORES),$(FLOW_DONT_USE))

panel-place: panel-synth
	cd $(FLOW_ROOT) && $(STAGE) $(FLOW_BUILD)/bse_panel/keys/place \
	  $(PANEL_RESULTS)/1_synth.v flow/bse_panel/config.mk constraints/bse_panel.sdc \
	  constraints/bse_panel_flow.sdc flow/setup.tcl flow/strict_sdc.tcl \
	  flow/bse_panel/floorplan.tcl flow/bse_panel/pins.tcl flow/bse_panel/pdn.tcl \
	  flow/scan_swap.tcl flow/scan_stitch.tcl flow/check_constraints.tcl flow/repair_place.tcl \
	  flow/place_finish.tcl flow/connect_supply.tcl flow/check_supply.tcl \
	  -- $(MAKE) -f $(FLOW_MK) --no-print-directory panel-place-run

panel-place-run:
	$(call orfs,bse_panel,do-floorplan do-place,$(FLOW_CORES),$(FLOW_DONT_USE))
	$(MAKE) -f $(FLOW_MK) panel-timing

panel-timing:
	mkdir -p $(FLOW_BUILD)/bse_panel/reports
	cd $(FLOW_ROOT) && $(FLOW_ENV) FLOW_CORNER=slow MACRO_LIBS=$(PANEL_MACROS) \
	  REPORT_DB=$(PANEL_RESULTS)/3_place.odb REPORT_SDC=constraints/bse_panel_func.sdc \
	  REPORT_OUT=$(FLOW_BUILD)/bse_panel/reports/3_place_func_slow.rpt \
	  openroad -threads $(FLOW_CORES) -exit -no_init flow/report_timing.tcl

check-floorplan:
	cd $(FLOW_ROOT) && CHECK_DB=$(PANEL_RESULTS)/3_place.odb CHECK_CONFIG=flow/bse_panel/config.mk \
	  openroad -threads 1 -exit -no_init flow/check_floorplan.tcl

check-floorplan-bad:
	cd $(FLOW_ROOT) && CHECK_DB=$(PANEL_RESULTS)/3_place.odb BAD_DB=$(FLOW_BUILD)/bse_panel/bad_floorplan.odb \
	  openroad -threads 1 -exit -no_init flow/bad_floorplan.tcl
	cd $(FLOW_ROOT) && ! CHECK_DB=$(FLOW_BUILD)/bse_panel/bad_floorplan.odb CHECK_CONFIG=flow/bse_panel/config.mk \
	  openroad -threads 1 -exit -no_init flow/check_floorplan.tcl

check-sram-clock:
	cd $(FLOW_ROOT) && CHECK_DB=$(PANEL_RESULTS)/4_cts.odb \
	  openroad -threads 1 -exit -no_init flow/check_sram_clock.tcl

check-sram-clock-bad:
	cd $(FLOW_ROOT) && CHECK_DB=$(PANEL_RESULTS)/4_cts.odb BAD_DB=$(FLOW_BUILD)/bse_panel/bad_sram_clock.odb \
	  openroad -threads 1 -exit -no_init flow/bad_sram_clock.tcl
	cd $(FLOW_ROOT) && ! CHECK_DB=$(FLOW_BUILD)/bse_panel/bad_sram_clock.odb \
	  openroad -threads 1 -exit -no_init flow/check_sram_clock.tcl

# ----------------------------------------------------------------------------
# Partition after placement
# ----------------------------------------------------------------------------
# Each stage starts from the saved database of the stage before, and reruns
# only when the content of its inputs has changed (flow/stage.sh keeps a
# digest in keys/). A stage names its own prerequisite, which is then checked
# the same way, so an upstream rerun invalidates everything after it.
STAGE        := $(FLOW_ROOT)/flow/stage.sh
PANEL_KEYS   := $(FLOW_BUILD)/bse_panel/keys
PANEL_REPORT := $(FLOW_BUILD)/bse_panel/reports
PANEL_COMMON := flow/bse_panel/config.mk constraints/bse_panel.sdc \
                constraints/bse_panel_flow.sdc flow/setup.tcl flow/strict_sdc.tcl

# Detailed routing is pinned to 8 threads on the partition and 12 on the
# top, so that runs repeat. The top's router peaked at 36.8 GB on 8
# threads (third pass, 20 rounds); the machine has 47 GB, so nothing else
# large runs beside it.
ROUTE_CORES     := 8
TOP_ROUTE_CORES := 12

# $(call panel_report,STAGE,DATABASE,PARASITICS), slow and fast corners
define panel_report
	mkdir -p $(PANEL_REPORT)
	for corner in slow fast; do \
	  cd $(FLOW_ROOT) && $(FLOW_ENV) FLOW_CORNER=$$corner MACRO_LIBS=$(PANEL_MACROS) \
	    REPORT_DB=$(2) REPORT_SDC=constraints/bse_panel_func.sdc REPORT_PARASITICS=$(3) \
	    REPORT_OUT=$(PANEL_REPORT)/$(1)_func_$$corner.rpt \
	    openroad -threads $(FLOW_CORES) -exit -no_init flow/report_stage.tcl || exit 1; \
	done
endef

panel-cts: panel-place
	cd $(FLOW_ROOT) && $(STAGE) $(PANEL_KEYS)/cts \
	  $(PANEL_RESULTS)/3_place.odb $(PANEL_RESULTS)/3_place.sdc $(PANEL_COMMON) \
	  flow/sram_clock_detach.tcl flow/post_cts.tcl flow/report_stage.tcl \
	  -- $(MAKE) -f $(FLOW_MK) --no-print-directory panel-cts-run

panel-cts-run:
	$(call orfs,bse_panel,do-cts,$(FLOW_CORES),$(FLOW_DONT_USE))
	$(MAKE) -f $(FLOW_MK) --no-print-directory check-sram-clock
	$(call panel_report,4_cts,$(PANEL_RESULTS)/4_cts.odb,placement)

panel-grt: panel-cts
	cd $(FLOW_ROOT) && $(STAGE) $(PANEL_KEYS)/grt \
	  $(PANEL_RESULTS)/4_cts.odb $(PANEL_RESULTS)/4_cts.sdc $(PANEL_COMMON) \
	  flow/report_stage.tcl \
	  -- $(MAKE) -f $(FLOW_MK) --no-print-directory panel-grt-run

panel-grt-run:
	$(call orfs,bse_panel,do-grt,$(FLOW_CORES),$(FLOW_DONT_USE))
	$(call panel_report,5_1_grt,$(PANEL_RESULTS)/5_1_grt.odb,global_routing)

panel-route: panel-grt
	cd $(FLOW_ROOT) && $(STAGE) $(PANEL_KEYS)/route \
	  $(PANEL_RESULTS)/5_1_grt.odb $(PANEL_RESULTS)/5_1_grt.sdc $(PANEL_COMMON) \
	  -- $(MAKE) -f $(FLOW_MK) --no-print-directory panel-route-run

panel-route-run:
	$(call orfs,bse_panel,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(ROUTE_CORES),$(FLOW_DONT_USE))

panel-final: panel-route
	cd $(FLOW_ROOT) && $(STAGE) $(PANEL_KEYS)/final \
	  $(PANEL_RESULTS)/5_route.odb $(PANEL_RESULTS)/5_route.sdc $(PANEL_COMMON) flow/report_stage.tcl \
	  -- $(MAKE) -f $(FLOW_MK) --no-print-directory panel-final-run

panel-final-run:
	$(call orfs,bse_panel,do-finish do-gds,$(ROUTE_CORES),$(FLOW_DONT_USE))
	$(call panel_report,6_final,$(PANEL_RESULTS)/6_final.odb,$(PANEL_RESULTS)/6_final.spef)

# Views for the top, one session per corner. PANEL_VIEW_STAGE = 3_place
# gives early views from the placed partition, without a clock tree, and
# skips the stage chain.
PANEL_VIEW_STAGE ?= 6_final
PANEL_VIEW_DEPS  := $(if $(filter 6_final,$(PANEL_VIEW_STAGE)),panel-final)
panel-views: $(PANEL_VIEW_DEPS)
	cd $(FLOW_ROOT) && $(STAGE) $(PANEL_KEYS)/views_$(PANEL_VIEW_STAGE) \
	  $(PANEL_RESULTS)/$(PANEL_VIEW_STAGE).odb constraints/bse_panel.sdc constraints/bse_panel_views.sdc \
	  flow/write_views.tcl flow/read_corner.tcl flow/setup.tcl \
	  -- $(MAKE) -f $(FLOW_MK) --no-print-directory panel-views-run

panel-views-run:
	for corner in slow typical fast; do \
	  cd $(FLOW_ROOT) && $(FLOW_ENV) FLOW_CORNER=$$corner MACRO_LIBS=$(PANEL_MACROS) \
	    VIEW_DB=$(PANEL_RESULTS)/$(PANEL_VIEW_STAGE).odb VIEW_DIR=$(PANEL_VIEWS) \
	    openroad -threads $(FLOW_CORES) -exit -no_init flow/write_views.tcl || exit 1; \
	done
	if [ -f $(PANEL_RESULTS)/$(PANEL_VIEW_STAGE).v ]; then \
	  cp -p $(PANEL_RESULTS)/$(PANEL_VIEW_STAGE).v $(PANEL_VIEWS)/bse_panel.v; fi

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
# The top takes the partition's views of PANEL_VIEW_STAGE, so a change of
# the routed partition reruns the top from its floorplan.
.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final
.PHONY: top-timing top-place-run top-cts-run top-grt-run top-route-run top-final-run top-eco top-eco-run
TOP_KEYS   := $(FLOW_BUILD)/bse_top/keys
TOP_REPORT := $(FLOW_BUILD)/bse_top/reports
TOP_SRAMS  := $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
# The top's stage keys hash this file too, since its recipes hold the
# sessions of the tree stage. The partition's keys do not (its recipes have
# stayed as they are since the partition's views were fixed), so a change
# to a partition recipe needs its stage keys removed by hand.
TOP_COMMON := flow.mk flow/bse_top/config.mk constraints/bse_top.sdc constraints/bse_top_flow.sdc \
              flow/setup.tcl flow/strict_sdc.tcl $(PANEL_VIEWS)/bse_panel.lef \
              $(PANEL_VIEWS)/bse_panel_slow.lib $(PANEL_VIEWS)/bse_panel_fast.lib

# $(call top_report,STAGE,DATABASE,PARASITICS), slow and fast corners, each
# with the partition's view of that corner
define top_report
	mkdir -p $(TOP_REPORT)
	for corner in slow fast; do \
	  cd $(FLOW_ROOT) && $(FLOW_ENV) FLOW_CORNER=$$corner \
	    MACRO_LIBS="$(TOP_SRAMS) $(PANEL_VIEWS)/bse_panel_$$corner.lib" \
	    REPORT_DB=$(2) REPORT_SDC=constraints/bse_top_func.sdc REPORT_PARASITICS=$(3) \
	    REPORT_OUT=$(TOP_REPORT)/$(1)_func_$$corner.rpt \
	    openroad -threads $(FLOW_CORES) -exit -no_init flow/report_stage.tcl || exit 1; \
	done
endef

# Synthesis reads the partition's views (ADDITIONAL_LEFS and _LIBS), so
# they come first: from an empty build folder the first make signoff of the
# eleventh pass stopped here, the views' LEF having no rule of its own.
top-synth: panel-views
	$(call orfs,bse_top,synth,$(SYNTH_CORES),$(SYNTH_DONT_USE))
	cp -p $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.v

top-floorplan: top-synth
	$(call orfs,bse_top,do-floorplan,$(FLOW_CORES),$(FLOW_DONT_USE))

top-place: top-synth panel-views
	cd $(FLOW_ROOT) && $(STAGE) $(TOP_KEYS)/place \
	  $(TOP_RESULTS)/1_synth.v $(TOP_COMMON) flow/bse_top/floorplan.tcl flow/bse_top/pins.tcl \
	  flow/bse_top/pdn.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/check_constraints.tcl \
	  flow/bse_top/place_finish.tcl flow/bse_top/bus_place.tcl flow/connect_supply.tcl \
	  flow/bse_top/pre_resize.tcl flow/bse_top/test_nets.tcl \
	  flow/check_supply.tcl \
	  -- $(MAKE) -f $(FLOW_MK) --no-print-directory top-place-run

# Before the tree, clocks are ideal, and the partitions' views carry their
# own insertion delay in every arc, so their paths read pessimistic here
top-place-run:
	$(call orfs,bse_top,do-floorplan do-place,$(FLOW_CORES),$(FLOW_DONT_USE))
	$(MAKE) -f $(FLOW_MK) --no-print-directory top-timing

top-timing:
	mkdir -p $(TOP_REPORT)
	cd $(FLOW_ROOT) && $(FLOW_ENV) FLOW_CORNER=slow \
	  MACRO_LIBS="$(TOP_SRAMS) $(PANEL_VIEWS)/bse_panel_slow.lib" \
	  REPORT_DB=$(TOP_RESULTS)/3_place.odb REPORT_SDC=constraints/bse_top_func.sdc \
	  REPORT_OUT=$(TOP_REPORT)/3_place_func_slow.rpt \
	  openroad -threads $(FLOW_CORES) -exit -no_init flow/report_timing.tcl

top-cts: top-place
	cd $(FLOW_ROOT) && $(STAGE) $(TOP_KEYS)/cts \
	  $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc $(TOP_COMMON) \
	  flow/bse_top/clock_hub.tcl flow/sram_clock_detach.tcl flow/bse_top/post_cts.tcl flow/post_cts.tcl flow/report_stage.tcl \
	  flow/bse_top/eco.tcl flow/bse_top/clock_balance.tcl flow/read_corner.tcl \
	  -- $(MAKE) -f $(FLOW_MK) --no-print-directory top-cts-run

# After the tree, one mode and corner a session repairs the placed design
# with the placement's parasitics (flow/bse_top/eco.tcl, ECO_STEP = placed):
# hold in shift and capture at the slow corner, then the flow constraints
# at the slow corner (slew, capacitance, setup, hold) and the fast one
# (hold). The tree step's multi-corner repair leaves hold on the AXI4-Lite
# clocks to these sessions (constraints/bse_top.sdc). The router then routes
# the repaired design once.
# $(call top_placed,NAME,MODE,CORNER,IN,OUT,REPAIR,MARGIN[,SPEF[,SLACK[,SETTINGS]]]):
# SPEF, when given, times the session in place of the placement's estimate;
# SLACK is a detour session's least setup slack for a net to be detoured;
# SETTINGS are more environment settings (the guard's files)
define top_placed
	mkdir -p $(TOP_LOGS)
	cd $(FLOW_ROOT) && $(FLOW_ENV) FLOW_LIB=$(FLOW_ROOT)/flow \
	  MACRO_LIBS="$(TOP_SRAMS) $(PANEL_VIEWS)/bse_panel_$(3).lib" \
	  ECO_STEP=placed ECO_CORNER=$(3) ECO_IN=$(4) ECO_OUT=$(5) ECO_SDC=constraints/bse_top_$(2).sdc \
	  ECO_REPAIR=$(6) ECO_HOLD_MARGIN=$(7) ECO_SPEF=$(8) ECO_SETUP_MARGIN=$(TOP_SETUP_MARGIN) \
	  ECO_HOLD_CELLS="$(TOP_HOLD_CELLS)" \
	  ECO_DETOUR_LEG_UM=$(TOP_DETOUR_LEG_UM) ECO_DETOUR_CLUSTER_UM=$(TOP_DETOUR_CLUSTER_UM) ECO_DETOUR_BUFFER=$(TOP_DETOUR_BUFFER) \
	  ECO_DETOUR_MIN_SLACK_PS=$(9) $(10) \
	  openroad -threads $(FLOW_CORES) -exit -no_init flow/bse_top/eco.tcl \
	  > $(TOP_LOGS)/4_2_repair_$(1).log 2>&1 || { tail -20 $(TOP_LOGS)/4_2_repair_$(1).log; exit 1; }
	grep -E 'FLW-113[0-9]' $(TOP_LOGS)/4_2_repair_$(1).log
endef

# The port registers are brought to the mean clock arrival first
# (flow/bse_top/clock_balance.tcl), timed on the session's own global
# routes, since the placement's estimate does not show the spread that the
# routed tree had (sixth pass: 477 to 638 ps against a mean of 546 ps).
TOP_GRT_ARGS := $(shell sed -n 's/^export GLOBAL_ROUTE_ARGS *= *//p' $(FLOW_ROOT)/flow/bse_top/config.mk)
# $(call top_grt_estimate,DB,SPEF,LOG): a global route of DB (CUGR, as the
# global routing stage) and its estimate written as SPEF, with the port
# registers' arrivals in the log
define top_grt_estimate
	mkdir -p $(TOP_LOGS)
	cd $(FLOW_ROOT) && $(FLOW_ENV) FLOW_LIB=$(FLOW_ROOT)/flow \
	  MACRO_LIBS="$(TOP_SRAMS) $(PANEL_VIEWS)/bse_panel_slow.lib" \
	  MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7 GLOBAL_ROUTE_ARGS="$(TOP_GRT_ARGS)" \
	  BAL_IN=$(1) BAL_SPEF=$(2) BAL_OUT=$(2) BAL_SDC=constraints/bse_top_func.sdc \
	  BAL_WINDOW_PS=25 BAL_AIM_PS=10 BAL_LATE_PS=30 BAL_ESTIMATE=1 \
	  openroad -threads $(FLOW_CORES) -exit -no_init flow/bse_top/clock_balance.tcl \
	  > $(3) 2>&1 || { tail -20 $(3); exit 1; }
	grep -E 'FLW-1171' $(3)
endef

# The balance runs as TOP_BAL_SESSIONS + 1 sessions, each on a new global
# route's estimate of its input: the first puts feed buffers ahead of the
# lifted clock gates (TOP_BAL_FEED_GATES) and moves the leaves behind the
# tree stage's repair buffer, and each later one adds at most one stage a
# leaf. A stage or a move counted on the session's own estimate drops the
# wire ahead of it, and the eighth pass, which added up to four stages a
# leaf in one session, clocked the north ingest leaves 57 ps past the mean
# and the downlink inputs' registers late enough to miss hold at sign-off
# by 54 ps (runs/top_route.rst). The split of late leaves' wires is left
# out (BAL_SPLIT = 0) for the same reason.
TOP_BAL_SESSIONS   := 3
TOP_BAL_FEED_GATES := u_lite_clk_gate/u_icg u_core/u_fine/u_results/u_buffer_gate/u_icg \
                      u_core/u_fine/u_combiner/u_ring_gate/u_icg
# $(call top_balance_session,IN,SPEF,OUT,LOG,SETTINGS)
define top_balance_session
	cd $(FLOW_ROOT) && $(FLOW_ENV) FLOW_LIB=$(FLOW_ROOT)/flow \
	  MACRO_LIBS="$(TOP_SRAMS) $(PANEL_VIEWS)/bse_panel_slow.lib" \
	  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	  BAL_IN=$(1) BAL_SPEF=$(2) BAL_OUT=$(3) BAL_SDC=constraints/bse_top_func.sdc \
	  BAL_WINDOW_PS=25 BAL_AIM_PS=10 BAL_LATE_PS=30 BAL_SPLIT=0 $(5) \
	  openroad -threads $(FLOW_CORES) -exit -no_init flow/bse_top/clock_balance.tcl \
	  > $(4) 2>&1 || { tail -20 $(4); exit 1; }
	grep -E 'FLW-117[0-7]' $(4) | grep -v FLW-1173
endef
# $(call top_placed_balance,IN,OUT)
define top_placed_balance
	$(call top_grt_estimate,$(1),$(basename $(2))_0_grt.spef,$(TOP_LOGS)/4_2_balance_0_in.log)
	$(call top_balance_session,$(1),$(basename $(2))_0_grt.spef,$(basename $(2))_0.odb,$(TOP_LOGS)/4_2_balance_0.log,\
	  BAL_PREPARE=1 BAL_FEED_GATES="$(TOP_BAL_FEED_GATES)")
	$(foreach k,$(shell seq 1 $(TOP_BAL_SESSIONS)),
	$(call top_grt_estimate,$(basename $(2))_$(shell expr $(k) - 1).odb,$(basename $(2))_$(k)_grt.spef,$(TOP_LOGS)/4_2_balance_$(k)_in.log)
	$(call top_balance_session,$(basename $(2))_$(shell expr $(k) - 1).odb,$(basename $(2))_$(k)_grt.spef,$(basename $(2))_$(k).odb,$(TOP_LOGS)/4_2_balance_$(k).log,BAL_ROUNDS=1 BAL_STAGES=1))
	cp -p $(basename $(2))_$(TOP_BAL_SESSIONS).odb $(2)
endef

# The test modes' hold sessions use the placement's estimate with 20 ps of
# margin (sixth pass, routed: shift -5.5 ps at SS). The flow constraints'
# sessions are timed on a global route of their input: on the sixth pass
# the placement's estimate read downlink bit 388 at +83.8 ps where its
# route over a partition gave -102.6 ps, and the downlink inputs' hold at
# FF went from the session's +10 ps to -21.2 ps after routing, their wires
# being faster on M6 and M7 than the estimate's 32 ohm/um
# (runs/top_route.rst). At FF the margin is 12 ps; with the placement's
# estimate, 30 ps there asked for over 10,000 buffers (RSZ-0060). A
# session's new nets have no parasitics in its SPEF, so its repair reads
# them as ideal wires: after the slow session had met setup on its
# estimate, the global route of the eighth pass read -154.3 ps at SS on a
# broadcast net that the session had buffered (wgt_data[36]). The slow
# session therefore runs again on a new estimate after the fast one
# (slow2), which also sees the fast session's hold buffers at SS. Its own
# new nets are missing from its SPEF too, and on the eighth pass 129 pins
# behind its BUFx2 wire buffers broke the slew limit at sign-off: a last
# session repairs slew and capacitance alone on the placement's estimate
# (design). The fast session's margin went from 15 to 12 ps, since its
# 3,345 buffers took the top's hold buffers to 9.2% of its cell area
# against 8%; most of them served the downlink inputs, whose registers the
# one-session balance had clocked late.
# Nets across a partition are routed around it through a channel or the
# core's margin, and the resizer's buffers for them are legalized beside
# their drivers: on the ninth pass 125 pins broke the slew limit at
# sign-off, on routes of about 300 um. A detour session after the balance
# and another after the design session put buffers along a path through
# one gap, each on a global route of its input (flow/bse_top/eco.tcl,
# detour_crossings).
# The ninth pass's routed database read setup up to 38 ps worse than the
# SS sessions had left it on their estimates, and hold at FF 22 ps worse
# (-9.5 ps at sign-off against +12 ps); capture mode at FF had no session
# and read -10.4 ps on 26 sequencer paths into u_panel2. The SS sessions
# now repair setup to a margin, the FF session's hold margin is 16 ps, and
# a capture session at FF (placement estimate, 12 ps) follows it.
TOP_SETUP_MARGIN     := 15
# Hold passes may use the HB delay cells (RVT), which give about twice a
# BUFx2's delay for 1.2 to 1.4 times its area (flow/bse_top/eco.tcl)
TOP_HOLD_CELLS       := */HB*xp67_ASAP7_75t_R
TOP_FAST_HOLD_MARGIN := 16
TOP_DETOUR_LEG_UM     := 100
TOP_DETOUR_CLUSTER_UM := 30
TOP_DETOUR_BUFFER     := BUFx4_ASAP7_75t_L
# The second detour session follows the last setup repair, so it leaves a
# net whose loads have less setup slack than this (ps) as it is
TOP_DETOUR_MIN_SLACK_PS := 150
# Last hold sessions, on a global route of the second detour session's
# result: at FF in the flow constraints, then capture at FF and at SS. On
# the tenth pass the FF session had left +16 ps on its estimate and the
# capture sessions +12 (FF) and +20 ps (SS, placement estimate), and the
# sessions after them (slow2 resized 138 cells, design added 453 buffers,
# detour2 27) took the routed database to -11.8 ps in func at FF
# (s_axil_wdata[27] into u_axil) and -8.8 ps (FF) and -8.5 ps (SS) in
# capture (dl_in_data[224]); the tenth pass's global route already read
# -3.9 ps on the first (runs/signoff_top_whole.rst, runs/top_route.rst)
TOP_LAST_HOLD_MARGIN := 16
# The FF hold sessions see no SS setup. A guard session at SS before each
# of them lists the nets on the worst path of every endpoint with less than
# this setup slack (ps), and the FF session leaves those nets alone
# (flow/bse_top/eco.tcl, ECO_REPAIR = guard). 120 ps covers an HB4xp67 at
# SS (about 110 ps on the input paths). On the input of the eleventh pass's
# fast2 session with the constraints read after the parasitics (scratch,
# global route's estimate), that session took SS setup TNS from -109.5 to
# -513.5 ps; with the guard (1,856 nets) to -130.0 ps, for 187 cells and
# +13.0 ps of FF hold against 186 and +16.0 ps (runs/top_route.rst). In
# the whole tree stage it did not pay: global route read SS setup
# -123.7 ps (TNS -1,226.7 ps, m_axis_tready into u_results) against
# -109.5 ps (TNS -1,379.6 ps) without it, FF hold +12.0 ps either way
# (runs/top_route.rst), so it is left out (empty). Set it here (120) to run
# it, so that the stage key follows.
TOP_GUARD_PS :=
top-cts-run:
	$(call orfs,bse_top,do-cts,$(FLOW_CORES),$(FLOW_DONT_USE))
	cp -p $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_1_cts_tree.odb
	$(call top_placed_balance,$(TOP_RESULTS)/4_1_cts_tree.odb,$(TOP_RESULTS)/4_2_balance.odb)
	$(call top_grt_estimate,$(TOP_RESULTS)/4_2_balance.odb,$(TOP_RESULTS)/4_2_balance_out_grt.spef,$(TOP_LOGS)/4_2_repair_detour_in.log)
	$(call top_placed,detour,flow,slow,$(TOP_RESULTS)/4_2_balance.odb,$(TOP_RESULTS)/4_2_detour.odb,detour,0,$(TOP_RESULTS)/4_2_balance_out_grt.spef)
	grep -E 'FLW-119[12]' $(TOP_LOGS)/4_2_repair_detour.log
	$(call top_placed,shift,shift,slow,$(TOP_RESULTS)/4_2_detour.odb,$(TOP_RESULTS)/4_2_repair_shift.odb,hold,20)
	$(call top_placed,capture,capture,slow,$(TOP_RESULTS)/4_2_repair_shift.odb,$(TOP_RESULTS)/4_2_repair_capture.odb,hold,20)
	$(call top_grt_estimate,$(TOP_RESULTS)/4_2_repair_capture.odb,$(TOP_RESULTS)/4_2_repair_capture_grt.spef,$(TOP_LOGS)/4_2_repair_slow_in.log)
	$(call top_placed,slow,flow,slow,$(TOP_RESULTS)/4_2_repair_capture.odb,$(TOP_RESULTS)/4_2_repair_slow.odb,all,10,$(TOP_RESULTS)/4_2_repair_capture_grt.spef)
	$(call top_grt_estimate,$(TOP_RESULTS)/4_2_repair_slow.odb,$(TOP_RESULTS)/4_2_repair_slow_grt.spef,$(TOP_LOGS)/4_2_repair_fast_in.log)
	$(if $(TOP_GUARD_PS),$(call top_placed,guard,flow,slow,$(TOP_RESULTS)/4_2_repair_slow.odb,,guard,0,$(TOP_RESULTS)/4_2_repair_slow_grt.spef,,\
	  ECO_GUARD_OUT=$(TOP_RESULTS)/4_2_guard.txt ECO_GUARD_PS=$(TOP_GUARD_PS)))
	$(call top_placed,fast,flow,fast,$(TOP_RESULTS)/4_2_repair_slow.odb,$(TOP_RESULTS)/4_2_repair_fast.odb,hold,$(TOP_FAST_HOLD_MARGIN),$(TOP_RESULTS)/4_2_repair_slow_grt.spef,,\
	  $(if $(TOP_GUARD_PS),ECO_GUARD_IN=$(TOP_RESULTS)/4_2_guard.txt))
	$(call top_placed,capture_fast,capture,fast,$(TOP_RESULTS)/4_2_repair_fast.odb,$(TOP_RESULTS)/4_2_repair_capture_fast.odb,hold,12)
	$(call top_grt_estimate,$(TOP_RESULTS)/4_2_repair_capture_fast.odb,$(TOP_RESULTS)/4_2_repair_fast_grt.spef,$(TOP_LOGS)/4_2_repair_slow2_in.log)
	$(call top_placed,slow2,flow,slow,$(TOP_RESULTS)/4_2_repair_capture_fast.odb,$(TOP_RESULTS)/4_2_repair_slow2.odb,all,10,$(TOP_RESULTS)/4_2_repair_fast_grt.spef)
	$(call top_placed,design,flow,slow,$(TOP_RESULTS)/4_2_repair_slow2.odb,$(TOP_RESULTS)/4_2_repair_design.odb,design,0)
	$(call top_grt_estimate,$(TOP_RESULTS)/4_2_repair_design.odb,$(TOP_RESULTS)/4_2_repair_design_grt.spef,$(TOP_LOGS)/4_2_repair_detour2_in.log)
	$(call top_placed,detour2,flow,slow,$(TOP_RESULTS)/4_2_repair_design.odb,$(TOP_RESULTS)/4_2_repair_detour2.odb,detour,0,$(TOP_RESULTS)/4_2_repair_design_grt.spef,$(TOP_DETOUR_MIN_SLACK_PS))
	grep -E 'FLW-119[12]' $(TOP_LOGS)/4_2_repair_detour2.log
	$(call top_grt_estimate,$(TOP_RESULTS)/4_2_repair_detour2.odb,$(TOP_RESULTS)/4_2_repair_detour2_grt.spef,$(TOP_LOGS)/4_2_repair_fast2_in.log)
	$(if $(TOP_GUARD_PS),$(call top_placed,guard2,flow,slow,$(TOP_RESULTS)/4_2_repair_detour2.odb,,guard,0,$(TOP_RESULTS)/4_2_repair_detour2_grt.spef,,\
	  ECO_GUARD_OUT=$(TOP_RESULTS)/4_2_guard2.txt ECO_GUARD_PS=$(TOP_GUARD_PS)))
	$(call top_placed,fast2,flow,fast,$(TOP_RESULTS)/4_2_repair_detour2.odb,$(TOP_RESULTS)/4_2_repair_fast2.odb,hold,$(TOP_LAST_HOLD_MARGIN),$(TOP_RESULTS)/4_2_repair_detour2_grt.spef,,\
	  $(if $(TOP_GUARD_PS),ECO_GUARD_IN=$(TOP_RESULTS)/4_2_guard2.txt))
	$(call top_placed,capture_fast2,capture,fast,$(TOP_RESULTS)/4_2_repair_fast2.odb,$(TOP_RESULTS)/4_2_repair_capture_fast2.odb,hold,$(TOP_LAST_HOLD_MARGIN),$(TOP_RESULTS)/4_2_repair_detour2_grt.spef)
	$(call top_placed,capture2,capture,slow,$(TOP_RESULTS)/4_2_repair_capture_fast2.odb,$(TOP_RESULTS)/4_cts.odb,hold,$(TOP_LAST_HOLD_MARGIN),$(TOP_RESULTS)/4_2_repair_detour2_grt.spef)
	$(call top_report,4_cts,$(TOP_RESULTS)/4_cts.odb,placement)

top-grt: top-cts
	cd $(FLOW_ROOT) && $(STAGE) $(TOP_KEYS)/grt \
	  $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc $(TOP_COMMON) flow/report_stage.tcl \
	  -- $(MAKE) -f $(FLOW_MK) --no-print-directory top-grt-run

top-grt-run:
	$(call orfs,bse_top,do-grt,$(FLOW_CORES),$(FLOW_DONT_USE))
	$(call top_report,5_1_grt,$(TOP_RESULTS)/5_1_grt.odb,global_routing)

top-route: top-grt
	cd $(FLOW_ROOT) && $(STAGE) $(TOP_KEYS)/route \
	  $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt.sdc $(TOP_COMMON) \
	  -- $(MAKE) -f $(FLOW_MK) --no-print-directory top-route-run

# The detailed router's own result is kept as 5_2_route_drt.odb; the ECO
# writes 5_2_route.odb from it, and fill follows.
# The router ends after round 5 (rounds 0 to 5), not at the end iteration
# of flow/bse_top/config.mk: on the sixth pass the rounds after round 4 took
# about 55 minutes and left 10 of round 4's 12 violations, all end-of-line
# keep-outs at partition pins that every pass has left (runs/top_route.rst).
TOP_ROUTE_ROUNDS := 5
top-route-run:
	$(call orfs,bse_top,do-5_2_route DETAILED_ROUTE_END_ITERATION=$(TOP_ROUTE_ROUNDS),$(TOP_ROUTE_CORES),$(FLOW_DONT_USE))
	cp -p $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_drt.odb
	cp -p $(TOP_REPORTS)/5_route_drc.rpt $(TOP_REPORTS)/5_route_drc_drt.rpt

# TOP_ECO = 0, the default since the eighth pass, passes the router's
# database on as it is: the balance and the repair sessions run before
# routing (top-cts), and an ECO's detailed routing takes the whole die again
# (seventh pass: 1 h 30 min for its round 0). TOP_ECO = 1 runs the routed
# ECO below. The value is part of the stage key.
TOP_ECO ?= 0
top-eco: top-route
	mkdir -p $(TOP_KEYS) && echo "TOP_ECO=$(TOP_ECO)" > $(TOP_KEYS)/eco_setting
	cd $(FLOW_ROOT) && $(STAGE) $(TOP_KEYS)/eco \
	  $(TOP_RESULTS)/5_2_route_drt.odb $(TOP_COMMON) flow/bse_top/eco.tcl flow/bse_top/clock_balance.tcl \
	  $(TOP_KEYS)/eco_setting \
	  -- $(MAKE) -f $(FLOW_MK) --no-print-directory top-eco-run

# One mode and corner a session: shift and capture (hold, slow corner),
# then the flow constraints at the slow corner (slew, capacitance, setup,
# hold) and the fast one (hold). Only the last session runs the detailed
# router, on every session's changes (flow/bse_top/eco.tcl).
TOP_LOGS := $(FLOW_BUILD)/bse_top/logs/asap7/bse_top/base
# $(call top_eco_step,STEP,CORNER,IN,SPEF,LOG,OUT,DRC,ROUTE,MODE,REPAIR,MARGIN)
define top_eco_step
	cd $(FLOW_ROOT) && $(FLOW_ENV) OMP_NUM_THREADS=$(TOP_ROUTE_CORES) FLOW_LIB=$(FLOW_ROOT)/flow \
	  MACRO_LIBS="$(TOP_SRAMS) $(PANEL_VIEWS)/bse_panel_$(2).lib" \
	  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 ECO_STEP=$(1) ECO_CORNER=$(2) \
	  ECO_IN=$(3) ECO_SPEF=$(4) ECO_OUT=$(6) ECO_DRC=$(7) ECO_ROUTE=$(8) ECO_SDC=constraints/bse_top_$(9).sdc \
	  ECO_REPAIR=$(10) ECO_HOLD_MARGIN=$(11) \
	  openroad -threads $(TOP_ROUTE_CORES) -exit -no_init flow/bse_top/eco.tcl \
	  > $(5) 2>&1 || { tail -20 $(5); exit 1; }
	grep FLW-113 $(5)
endef

# $(call top_eco,NAME,MODE,CORNER,IN,OUT,ROUTE,REPAIR,MARGIN): extraction,
# then repair; the session that routes has its result extracted for the
# record
define top_eco
	$(call top_eco_step,extract,$(3),$(4),$(basename $(4))_$(1).spef,$(TOP_LOGS)/5_2_eco_$(1)_in.log,,,,$(2))
	$(call top_eco_step,repair,$(3),$(4),$(basename $(4))_$(1).spef,$(TOP_LOGS)/5_2_eco_$(1).log,$(5),$(TOP_REPORTS)/5_route_drc_drt.rpt,$(6),$(2),$(7),$(8))
	$(if $(filter 1,$(6)),$(call top_eco_step,extract,$(3),$(5),$(basename $(5))_$(1).spef,$(TOP_LOGS)/5_2_eco_$(1)_out.log,,,,$(2)))
endef

# Port registers to the mean clock arrival first (flow/bse_top/clock_balance.tcl),
# at the slow corner with the routed database's extraction
define top_balance
	$(call top_eco_step,extract,slow,$(1),$(basename $(1))_balance.spef,$(TOP_LOGS)/5_2_eco_balance_in.log,,,,func)
	cd $(FLOW_ROOT) && $(FLOW_ENV) FLOW_LIB=$(FLOW_ROOT)/flow \
	  MACRO_LIBS="$(TOP_SRAMS) $(PANEL_VIEWS)/bse_panel_slow.lib" \
	  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 BAL_IN=$(1) BAL_SPEF=$(basename $(1))_balance.spef \
	  BAL_OUT=$(2) BAL_SDC=constraints/bse_top_func.sdc BAL_WINDOW_PS=25 BAL_AIM_PS=10 BAL_LATE_PS=30 \
	  openroad -threads $(TOP_ROUTE_CORES) -exit -no_init flow/bse_top/clock_balance.tcl \
	  > $(TOP_LOGS)/5_2_eco_balance.log 2>&1 || { tail -20 $(TOP_LOGS)/5_2_eco_balance.log; exit 1; }
	grep -E 'FLW-117[0-4]' $(TOP_LOGS)/5_2_eco_balance.log | grep -v FLW-1173
endef

# Test modes take 20 ps of hold margin, which covers their fast corner
# (shift: -71 ps at SS and -56 ps at FF before repair, runs/top_route.rst)
top-eco-run:
ifeq ($(TOP_ECO),0)
	cp -p $(TOP_RESULTS)/5_2_route_drt.odb $(TOP_RESULTS)/5_2_route.odb
else
	$(call top_balance,$(TOP_RESULTS)/5_2_route_drt.odb,$(TOP_RESULTS)/5_2_route_eco_balance.odb)
	$(call top_eco,shift,shift,slow,$(TOP_RESULTS)/5_2_route_eco_balance.odb,$(TOP_RESULTS)/5_2_route_eco_shift.odb,0,hold,20)
	$(call top_eco,capture,capture,slow,$(TOP_RESULTS)/5_2_route_eco_shift.odb,$(TOP_RESULTS)/5_2_route_eco_capture.odb,0,hold,20)
	$(call top_eco,slow,flow,slow,$(TOP_RESULTS)/5_2_route_eco_capture.odb,$(TOP_RESULTS)/5_2_route_eco_slow.odb,0,all,10)
	$(call top_eco,fast,flow,fast,$(TOP_RESULTS)/5_2_route_eco_slow.odb,$(TOP_RESULTS)/5_2_route.odb,1,hold,10)
endif
	$(call orfs,bse_top,do-5_3_fillcell do-5_route do-5_route.sdc,$(ROUTE_CORES),$(FLOW_DONT_USE))

top-final: top-eco
	cd $(FLOW_ROOT) && $(STAGE) $(TOP_KEYS)/final \
	  $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc $(TOP_COMMON) flow/report_stage.tcl \
	  $(PANEL_RESULTS)/6_final.gds \
	  -- $(MAKE) -f $(FLOW_MK) --no-print-directory top-final-run

top-final-run:
	$(call orfs,bse_top,do-finish do-gds,$(ROUTE_CORES),$(FLOW_DONT_USE))
	$(call top_report,6_final,$(TOP_RESULTS)/6_final.odb,$(TOP_RESULTS)/6_final.spef)
