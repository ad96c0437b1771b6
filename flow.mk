# ============================================================================
# flow.mk : physical flow targets for bse_panel and bse_top
# ============================================================================

FLOW_HOME   ?= /opt/orfs/flow
FLOW_CORES  := 8
FLOW_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_BUILD  := $(FLOW_ROOT)/build/flow

# The platform overwrites DONT_USE_CELLS, so it goes on the command line.
# DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

define orfs
	mkdir -p $(FLOW_BUILD)/$(1)
	printf 'set sdc_mode flow\nsource $(FLOW_ROOT)/constraints/$(1).sdc\n' > $(FLOW_BUILD)/$(1)/flow.sdc.new
	cmp -s $(FLOW_BUILD)/$(1)/flow.sdc.new $(FLOW_BUILD)/$(1)/flow.sdc \
	  || mv $(FLOW_BUILD)/$(1)/flow.sdc.new $(FLOW_BUILD)/$(1)/flow.sdc
	OMP_NUM_THREADS=$(FLOW_CORES) $(MAKE) -C $(FLOW_HOME) --no-print-directory \
	  DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk \
	  WORK_HOME=$(FLOW_BUILD)/$(1) PROJECT_ROOT=$(FLOW_ROOT) \
	  NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(2)
endef

PANEL_RESULTS := $(FLOW_BUILD)/bse_panel/results/asap7/bse_panel/base
TOP_RESULTS   := $(FLOW_BUILD)/bse_top/results/asap7/bse_top/base

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
.PHONY: panel-synth panel-floorplan panel-place panel-timing panel-abstract
panel-synth:
	$(call orfs,bse_panel,synth)

panel-floorplan: panel-synth
	$(call orfs,bse_panel,floorplan)

panel-place: panel-floorplan
	$(call orfs,bse_panel,place)
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) panel-timing

panel-timing:
	cd $(FLOW_ROOT) && RESULTS_DIR=$(PANEL_RESULTS) STAGE=3_place SDC_MODE=func \
	  REPORT_DIR=$(FLOW_BUILD)/bse_panel/timing \
	  openroad -threads $(FLOW_CORES) -exit -no_init flow/report_timing.tcl \
	  | tee $(FLOW_BUILD)/bse_panel/timing_3_place.log

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
.PHONY: top-synth top-floorplan top-place
top-synth:
	$(call orfs,bse_top,synth)

top-floorplan: top-synth
	$(call orfs,bse_top,floorplan)

top-place: top-floorplan
	$(call orfs,bse_top,place)

# ----------------------------------------------------------------------------
# Floorplan checks
# ----------------------------------------------------------------------------
.PHONY: check-floorplan check-floorplan-bad
check-floorplan:
	cd $(FLOW_ROOT) && openroad -exit -no_init -threads 1 flow/check_floorplan.tcl \
	  -db $(PANEL_RESULTS)/3_place.odb -config flow/bse_panel/config.mk

check-floorplan-bad:
	cd $(FLOW_ROOT) && ! openroad -exit -no_init -threads 1 flow/check_floorplan.tcl \
	  -db $(PANEL_RESULTS)/3_place.odb -config flow/bse_panel/config.mk -mutate
