# ============================================================================
# bse_top_eco.mk : timing ECO of the routed top
# ============================================================================

# The ECO starts from a copy of the top's routed database (top-final) and
# leaves that database and its scripts as they are. Each round extracts its
# input, times it in every mode and corner, with the partition's views as
# sign-off does and flat through the partitions' netlists, and gives the
# findings to eco/bse_top_eco.tcl, which adds repeaters and delay cells and
# routes the changed nets. The result takes the flow's final report and GDS
# in a work folder of its own (ECO_WORK).
.PHONY: top-eco-timing top-eco-timing-run top-eco-final top-eco-final-run

ECO_BUILD   := $(FLOW_ROOT)/build/eco/bse_top
ECO_WORK    := $(ECO_BUILD)/flow
ECO_RESULTS := $(ECO_WORK)/results/asap7/bse_top/base
ECO_KEYS    := $(ECO_BUILD)/keys
ECO_LIBERTY := $(ECO_BUILD)/liberty
ECO_CORES   := 12
ECO_JOBS    := 8

# Margins (ps): the views' hold, the flat hold, and the setup left at SS
# after a delay cell. The flat paths read up to 6 ps worse in hold than the
# views give them.
ECO_VIEW_MARGIN_PS  := 4
ECO_FLAT_MARGIN_PS  := 3
ECO_SETUP_MARGIN_PS := 15
# Findings list pins over this slew (ps), 20 ps inside the limit
ECO_SLEW_PS         := 300
ECO_REPEATER        := BUFx6f_ASAP7_75t_L
ECO_ROUTE_ROUNDS    := 5
ECO_ROUNDS          := 1

ECO_SCRIPTS := eco/bse_top_eco.mk eco/bse_top_eco.tcl eco/bse_top_timing.tcl \
               constraints/bse_top.sdc constraints/bse_top_func.sdc constraints/bse_top_bist.sdc \
               constraints/bse_top_shift.sdc constraints/bse_top_capture.sdc \
               flow/read_corner.tcl flow/setup.tcl

# ----------------------------------------------------------------------------
# Liberty of each corner
# ----------------------------------------------------------------------------
# OpenSTA passes no rising edge through an ICG whose enable is held, so the
# registers behind a gate that a mode holds open would go untimed. The
# sequential libraries are read from copies without the clock arcs' when
# conditions; the other files are linked.
define eco_liberty
	rm -rf $(ECO_LIBERTY) && mkdir -p $(ECO_LIBERTY)
	for corner in SS TT FF; do \
	  mkdir -p $(ECO_LIBERTY)/$$corner; \
	  for vt in LVT RVT SLVT; do \
	    for file in AO_$${vt}_$${corner}_nldm_211120.lib.gz INVBUF_$${vt}_$${corner}_nldm_220122.lib.gz \
	                OA_$${vt}_$${corner}_nldm_211120.lib.gz SIMPLE_$${vt}_$${corner}_nldm_211120.lib.gz; do \
	      ln -s $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$$file $(ECO_LIBERTY)/$$corner/ || exit 1; \
	    done; \
	    sed 's/when : "(ENA) + (!ENA \* SE)";//' \
	      $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$${vt}_$${corner}_nldm_220123.lib \
	      > $(ECO_LIBERTY)/$$corner/asap7sc7p5t_SEQ_$${vt}_$${corner}_nldm_220123.lib || exit 1; \
	    test $$(grep -c 'when : "(ENA) + (!ENA \* SE)"' \
	      $(ECO_LIBERTY)/$$corner/asap7sc7p5t_SEQ_$${vt}_$${corner}_nldm_220123.lib) -eq 0 || exit 1; \
	  done; \
	  for sram in fakeram_256x128 fakeram7_256x32 fakeram7_64x256; do \
	    ln -s $(PLATFORM_DIR)/lib/NLDM/$$sram.lib $(ECO_LIBERTY)/$$corner/ || exit 1; \
	  done; \
	done
endef

# ----------------------------------------------------------------------------
# One round
# ----------------------------------------------------------------------------
# $(call eco_extract,DB,DIR): SPEF and netlist of DB into DIR
define eco_extract
	mkdir -p $(2)
	cd $(FLOW_ROOT) && $(FLOW_ENV) ECO_STEP=extract ECO_IN=$(1) ECO_SPEF=$(2)/design.spef ECO_NETLIST=$(2)/design.v \
	  openroad -threads $(ECO_CORES) -exit -no_init eco/bse_top_eco.tcl > $(2)/extract.log 2>&1 \
	  || { tail -20 $(2)/extract.log; exit 1; }
endef

# $(call eco_sessions,DIR): the timing sessions of the top extracted into
# DIR, their findings in DIR/findings. View sessions at SS, TT and FF;
# flat sessions at SS and FF, as the flat timing check.
define eco_sessions
	rm -rf $(1)/findings && mkdir -p $(1)/findings
	{ for mode in func bist shift capture; do \
	    for corner in SS TT FF; do echo view $$mode $$corner; done; \
	    for corner in SS FF; do echo flat $$mode $$corner; done; \
	  done; } | \
	xargs -P $(ECO_JOBS) -L 1 sh -c 'kind=$$0 mode=$$1 corner=$$2; \
	  view=$$(echo $$corner | sed "s/SS/slow/; s/TT/typical/; s/FF/fast/"); \
	  if [ $$kind = flat ]; then margin=$(ECO_FLAT_MARGIN_PS); \
	    panel="ECO_PANEL_NETLIST=$(ECO_BUILD)/panel/design.v ECO_PANEL_SPEF=$(ECO_BUILD)/panel/design.spef"; \
	  else margin=$(ECO_VIEW_MARGIN_PS); panel="ECO_PANEL_VIEW=$(PANEL_VIEWS)/bse_panel_$$view.lib"; fi; \
	  cd $(FLOW_ROOT) && env PROJECT_ROOT=$(FLOW_ROOT) ECO_MODE=$$mode ECO_CORNER=$$corner \
	    ECO_NETLIST=$(1)/design.v ECO_SPEF=$(1)/design.spef ECO_LIBERTY=$(ECO_LIBERTY) $$panel \
	    ECO_HOLD_PS=$$margin ECO_SLEW_PS=$(ECO_SLEW_PS) ECO_OUT=$(1)/findings/$${kind}_$${mode}_$$corner.tsv \
	    timeout 1800 sta -no_splash -threads 2 -exit eco/bse_top_timing.tcl \
	    > $(1)/findings/$${kind}_$${mode}_$$corner.log 2>&1 \
	  || { echo "session $$kind $$mode $$corner failed"; tail -5 $(1)/findings/$${kind}_$${mode}_$$corner.log; exit 255; }'
	for file in $(1)/findings/*.tsv; do \
	  echo "$$(basename $$file .tsv) $$(grep -E '^(worst|count)' $$file | tr '\t\n' '  ')"; done
endef

# $(call eco_apply,IN,DIR,OUT): the findings in DIR applied to IN
define eco_apply
	cd $(FLOW_ROOT) && $(FLOW_ENV) OMP_NUM_THREADS=$(ECO_CORES) \
	  MACRO_LIBS="$(TOP_SRAMS) $(PANEL_VIEWS)/bse_panel_slow.lib" \
	  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 ECO_STEP=apply ECO_IN=$(1) ECO_SPEF=$(2)/design.spef \
	  ECO_FINDINGS=$(2)/findings ECO_OUT=$(3) ECO_VIEW_MARGIN_PS=$(ECO_VIEW_MARGIN_PS) \
	  ECO_FLAT_MARGIN_PS=$(ECO_FLAT_MARGIN_PS) ECO_SETUP_MARGIN_PS=$(ECO_SETUP_MARGIN_PS) \
	  ECO_REPEATER=$(ECO_REPEATER) ECO_ROUTE_ROUNDS=$(ECO_ROUTE_ROUNDS) \
	  openroad -threads $(ECO_CORES) -exit -no_init eco/bse_top_eco.tcl > $(2)/apply.log 2>&1 \
	  || { tail -20 $(2)/apply.log; exit 1; }
	grep -E 'FLW-13(0[13]|1[4-6])|DRT-0199' $(2)/apply.log
endef

# $(call eco_round,LAST,NEXT): round NEXT on the result of round LAST
define eco_round

	$(call eco_extract,$(ECO_BUILD)/round$(1)/result.odb,$(ECO_BUILD)/round$(1))
	$(call eco_sessions,$(ECO_BUILD)/round$(1))
	mkdir -p $(ECO_BUILD)/round$(2)
	$(call eco_apply,$(ECO_BUILD)/round$(1)/result.odb,$(ECO_BUILD)/round$(1),$(ECO_BUILD)/round$(2)/result.odb)
endef

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
top-eco-timing: top-final
	mkdir -p $(ECO_KEYS)
	cd $(FLOW_ROOT) && $(STAGE) $(ECO_KEYS)/timing \
	  $(TOP_RESULTS)/6_final.odb $(PANEL_RESULTS)/6_final.odb $(PANEL_VIEWS)/bse_panel_slow.lib \
	  $(PANEL_VIEWS)/bse_panel_typical.lib $(PANEL_VIEWS)/bse_panel_fast.lib $(ECO_SCRIPTS) \
	  -- $(MAKE) --no-print-directory top-eco-timing-run

top-eco-timing-run:
	$(eco_liberty)
	mkdir -p $(ECO_BUILD)/round0
	cp -p $(TOP_RESULTS)/6_final.odb $(ECO_BUILD)/round0/result.odb
	$(call eco_extract,$(PANEL_RESULTS)/6_final.odb,$(ECO_BUILD)/panel)
	$(foreach round,$(shell seq 1 $(ECO_ROUNDS)),$(call eco_round,$(shell expr $(round) - 1),$(round)))
	$(call eco_extract,$(ECO_BUILD)/round$(ECO_ROUNDS)/result.odb,$(ECO_BUILD)/round$(ECO_ROUNDS))
	$(call eco_sessions,$(ECO_BUILD)/round$(ECO_ROUNDS))

# The flow's final report and GDS, from the last round's database as the
# fill stage's result
top-eco-final: top-eco-timing
	cd $(FLOW_ROOT) && $(STAGE) $(ECO_KEYS)/final \
	  $(ECO_BUILD)/round$(ECO_ROUNDS)/result.odb $(TOP_RESULTS)/6_final.sdc $(TOP_COMMON) \
	  $(PANEL_RESULTS)/6_final.gds \
	  -- $(MAKE) --no-print-directory top-eco-final-run

top-eco-final-run:
	rm -rf $(ECO_WORK) && mkdir -p $(ECO_RESULTS)
	cp -p $(ECO_BUILD)/round$(ECO_ROUNDS)/result.odb $(ECO_RESULTS)/6_1_fill.odb
	for sdc in 5_route 6_1_fill; do cp -p $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/$$sdc.sdc; done
	cp -p $(TOP_RESULTS)/1_synth.v $(ECO_RESULTS)/1_synth.v
	OMP_NUM_THREADS=$(ROUTE_CORES) $(MAKE) -C $(FLOW_HOME) --no-print-directory \
	  DESIGN_CONFIG=$(FLOW_ROOT)/flow/bse_top/config.mk WORK_HOME=$(ECO_WORK) PROJECT_ROOT=$(FLOW_ROOT) \
	  NUM_CORES=$(ROUTE_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-6_final.sdc do-6_report do-gds
