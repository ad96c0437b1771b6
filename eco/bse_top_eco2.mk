# ============================================================================
# bse_top_eco2.mk : second round of the timing ECO, setup through test_mode
# ============================================================================

# The second round starts from a copy of the first round's final database
# (top-eco-final) and leaves that database as it is. The flow's constraints
# leave setup from test_mode and scan_en untimed (constraints/bse_top.sdc,
# mode flow), so the flow sized their repeaters for slew and load only. In
# capture, test_mode reaches the scan_out ports through the partitions'
# output gates with 1000 ps between the two 2000 ps port budgets, and the
# flat timing check finds those paths short. A flat session of each mode
# in ECO2_MODES at SS (eco/bse_top_eco2_sizing.tcl) sizes the top-level
# buffers of every path under ECO2_SETUP_PS; eco/bse_top_eco2.tcl applies
# the sizes and routes the changed nets again. The result is timed in every
# mode and corner by the first round's sessions and takes the flow's final
# report and GDS in a work folder of its own (ECO2_WORK).
.PHONY: top-eco2-timing top-eco2-timing-run top-eco2-final top-eco2-final-run

ECO2_BUILD   := $(FLOW_ROOT)/build/eco/bse_top_eco2
ECO2_WORK    := $(ECO2_BUILD)/flow
ECO2_RESULTS := $(ECO2_WORK)/results/asap7/bse_top/base
ECO2_KEYS    := $(ECO2_BUILD)/keys

# Sizing: the modes whose flat setup paths are sized, the margin (ps) under
# which a path is taken, and the slack (ps) that a larger size must gain
ECO2_MODES    := capture shift
ECO2_SETUP_PS := 30
ECO2_GAIN_PS  := 1

ECO2_SCRIPTS := eco/bse_top_eco2.mk eco/bse_top_eco2.tcl eco/bse_top_eco2_sizing.tcl $(ECO_SCRIPTS)

# $(call eco2_sizing,DIR): a flat sizing session of each mode at SS on the
# database extracted into DIR, its sizes in DIR/sizes
define eco2_sizing
	rm -rf $(1)/sizes && mkdir -p $(1)/sizes
	for mode in $(ECO2_MODES); do echo $$mode; done | \
	xargs -P $(ECO_JOBS) -L 1 sh -c 'mode=$$0; \
	  cd $(FLOW_ROOT) && env PROJECT_ROOT=$(FLOW_ROOT) ECO_MODE=$$mode ECO_CORNER=SS \
	    ECO_NETLIST=$(1)/design.v ECO_SPEF=$(1)/design.spef ECO_LIBERTY=$(ECO_LIBERTY) \
	    ECO_PANEL_NETLIST=$(ECO_BUILD)/panel/design.v ECO_PANEL_SPEF=$(ECO_BUILD)/panel/design.spef \
	    ECO_SETUP_PS=$(ECO2_SETUP_PS) ECO_GAIN_PS=$(ECO2_GAIN_PS) ECO_OUT=$(1)/sizes/$$mode.tsv \
	    timeout 3600 sta -no_splash -threads 4 -exit eco/bse_top_eco2_sizing.tcl \
	    > $(1)/sizes/$$mode.log 2>&1 \
	  || { echo "sizing session $$mode failed"; tail -5 $(1)/sizes/$$mode.log; exit 255; }'
	for mode in $(ECO2_MODES); do \
	  test "$$(tail -n 1 $(1)/sizes/$$mode.tsv)" = end || { echo "sizing session $$mode is incomplete"; exit 1; }; \
	  echo "$$mode: $$(grep -c '^endpoint' $(1)/sizes/$$mode.tsv) endpoints, $$(grep -c '^resize' $(1)/sizes/$$mode.tsv) sizes"; \
	  grep -E '^(worst|resize)' $(1)/sizes/$$mode.tsv; \
	done
endef

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
top-eco2-timing: top-eco-final
	mkdir -p $(ECO2_KEYS)
	cd $(FLOW_ROOT) && $(STAGE) $(ECO2_KEYS)/timing \
	  $(ECO_RESULTS)/6_final.odb $(ECO_BUILD)/panel/design.v $(ECO_BUILD)/panel/design.spef \
	  $(PANEL_VIEWS)/bse_panel_slow.lib $(PANEL_VIEWS)/bse_panel_typical.lib \
	  $(PANEL_VIEWS)/bse_panel_fast.lib $(ECO2_SCRIPTS) \
	  -- $(MAKE) --no-print-directory top-eco2-timing-run

top-eco2-timing-run:
	$(eco_liberty)
	rm -rf $(ECO2_BUILD)/round0 $(ECO2_BUILD)/round1 && mkdir -p $(ECO2_BUILD)/round0 $(ECO2_BUILD)/round1
	cp -p $(ECO_RESULTS)/6_final.odb $(ECO2_BUILD)/round0/result.odb
	$(call eco_extract,$(ECO2_BUILD)/round0/result.odb,$(ECO2_BUILD)/round0)
	$(call eco2_sizing,$(ECO2_BUILD)/round0)
	cd $(FLOW_ROOT) && $(FLOW_ENV) OMP_NUM_THREADS=$(ECO_CORES) \
	  MACRO_LIBS="$(TOP_SRAMS) $(PANEL_VIEWS)/bse_panel_slow.lib" \
	  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 ECO_IN=$(ECO2_BUILD)/round0/result.odb \
	  ECO_SPEF=$(ECO2_BUILD)/round0/design.spef \
	  ECO_SIZES="$(foreach mode,$(ECO2_MODES),$(ECO2_BUILD)/round0/sizes/$(mode).tsv)" \
	  ECO_OUT=$(ECO2_BUILD)/round1/result.odb ECO_ROUTE_ROUNDS=$(ECO_ROUTE_ROUNDS) \
	  openroad -threads $(ECO_CORES) -exit -no_init eco/bse_top_eco2.tcl > $(ECO2_BUILD)/round0/apply.log 2>&1 \
	  || { tail -20 $(ECO2_BUILD)/round0/apply.log; exit 1; }
	grep -E 'FLW-14(0[1-6])|DRT-0199' $(ECO2_BUILD)/round0/apply.log
	$(call eco_extract,$(ECO2_BUILD)/round1/result.odb,$(ECO2_BUILD)/round1)
	$(call eco_sessions,$(ECO2_BUILD)/round1)

# The flow's final report and GDS, from the second round's database as the
# fill stage's result
top-eco2-final: top-eco2-timing
	cd $(FLOW_ROOT) && $(STAGE) $(ECO2_KEYS)/final \
	  $(ECO2_BUILD)/round1/result.odb $(TOP_RESULTS)/6_final.sdc $(TOP_COMMON) \
	  $(PANEL_RESULTS)/6_final.gds \
	  -- $(MAKE) --no-print-directory top-eco2-final-run

top-eco2-final-run:
	rm -rf $(ECO2_WORK) && mkdir -p $(ECO2_RESULTS)
	cp -p $(ECO2_BUILD)/round1/result.odb $(ECO2_RESULTS)/6_1_fill.odb
	for sdc in 5_route 6_1_fill; do cp -p $(TOP_RESULTS)/6_final.sdc $(ECO2_RESULTS)/$$sdc.sdc; done
	cp -p $(TOP_RESULTS)/1_synth.v $(ECO2_RESULTS)/1_synth.v
	OMP_NUM_THREADS=$(ROUTE_CORES) $(MAKE) -C $(FLOW_HOME) --no-print-directory \
	  DESIGN_CONFIG=$(FLOW_ROOT)/flow/bse_top/config.mk WORK_HOME=$(ECO2_WORK) PROJECT_ROOT=$(FLOW_ROOT) \
	  NUM_CORES=$(ROUTE_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-6_final.sdc do-6_report do-gds
