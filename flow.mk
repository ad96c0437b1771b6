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
PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7
PANEL_MACROS  := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Sessions outside ORFS
FLOW_ENV = PROJECT_ROOT=$(FLOW_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) OMP_NUM_THREADS=$(FLOW_CORES)

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
.PHONY: panel-synth panel-floorplan panel-place panel-timing panel-views
.PHONY: check-floorplan check-floorplan-bad
panel-synth:
	$(call orfs,bse_panel,synth,$(SYNTH_CORES),$(SYNTH_DONT_USE))
	cp -p $(PANEL_RESULTS)/1_2_yosys.v $(PANEL_RESULTS)/1_synth.v

panel-floorplan: panel-synth
	$(call orfs,bse_panel,do-floorplan,$(FLOW_CORES),$(FLOW_DONT_USE))

panel-place: panel-floorplan
	$(call orfs,bse_panel,do-place,$(FLOW_CORES),$(FLOW_DONT_USE))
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

# Views for the top, one session per corner. PANEL_VIEW_STAGE = 3_place
# gives early views from the placed partition, without a clock tree.
PANEL_VIEW_STAGE ?= 6_final
panel-views:
	for corner in slow typical fast; do \
	  cd $(FLOW_ROOT) && $(FLOW_ENV) FLOW_CORNER=$$corner MACRO_LIBS=$(PANEL_MACROS) \
	    VIEW_DB=$(PANEL_RESULTS)/$(PANEL_VIEW_STAGE).odb VIEW_DIR=$(PANEL_VIEWS) \
	    openroad -threads $(FLOW_CORES) -exit -no_init flow/write_views.tcl || exit 1; \
	done

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
.PHONY: top-synth top-floorplan top-place
top-synth:
	$(call orfs,bse_top,synth,$(SYNTH_CORES),$(SYNTH_DONT_USE))
	cp -p $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.v

top-floorplan: top-synth
	$(call orfs,bse_top,do-floorplan,$(FLOW_CORES),$(FLOW_DONT_USE))

top-place: top-floorplan
	$(call orfs,bse_top,do-place,$(FLOW_CORES),$(FLOW_DONT_USE))
