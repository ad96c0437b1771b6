# ============================================================================
# shift_phase_spacing.mk : shift-phase edge spacing at every flop
# ============================================================================

FLAT_PANEL   ?= build/signoff/bse_panel
FLAT_TOP     ?= build/signoff/bse_top
FLAT_BUILD   ?= build/flat
FLAT_THREADS ?= 2
FLAT_TIMEOUT ?= 1800
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7

PHASE_CORNERS ?= SS FF
PHASE_RESULT  := build/checks/shift_phase_spacing
PHASE_BAD     := $(FLAT_BUILD)/shift_phase_spacing_bad

.PHONY: check-shift_phase_spacing check-shift_phase_spacing-bad

# $(call phase_spacing,EXTRA_SDC,SESSIONS,CORNERS,RESULT): one sta session
# per corner, gathered into RESULT/result.txt. A session that stops early
# or runs out of time leaves no result and counts as failed.
define phase_spacing
	rm -rf $(2) && mkdir -p $(2) $(4)
	for corner in $(3); do \
	  session=$(2)/$$corner; \
	  CHECK_CORNER=$$corner CHECK_PANEL=$(FLAT_PANEL) CHECK_TOP=$(FLAT_TOP) \
	    CHECK_CONSTRAINTS=constraints CHECK_EXTRA_SDC=$(1) CHECK_OUT=$$session PLATFORM_DIR=$(PLATFORM_DIR) \
	    timeout $(FLAT_TIMEOUT) sta -no_splash -threads $(FLAT_THREADS) -exit checks/shift_phase_spacing.tcl > $$session.log 2>&1 \
	    || rm -f $$session/result.txt; \
	done
	{ \
	  passed=$$(cat $(foreach corner,$(3),$(2)/$(corner)/result.txt) 2>/dev/null | grep -cx PASS); \
	  if [ "$$passed" -eq $(words $(3)) ]; then echo PASS; else echo FAIL; fi; \
	  echo "sessions $(words $(3))"; \
	  for corner in $(3); do \
	    if [ -s $(2)/$$corner/result.txt ]; then tail -n +2 $(2)/$$corner/result.txt; \
	    else echo "failed run_$$corner"; fi; \
	  done; \
	} > $(4)/result.txt
	cat $(4)/result.txt
endef

check-shift_phase_spacing:
	$(call phase_spacing,,$(FLAT_BUILD)/shift_phase_spacing,$(PHASE_CORNERS),$(PHASE_RESULT))
	test "$$(head -n 1 $(PHASE_RESULT)/result.txt)" = PASS

# scan_ph1 one scan_clk period late at SS. Both source latencies are set, so
# that its edges fall on those of scan_ph2 whatever the tree.
check-shift_phase_spacing-bad:
	rm -rf $(PHASE_BAD) && mkdir -p $(PHASE_BAD)
	echo 'set_clock_latency -source 5000 [get_clocks scan_ph1]' > $(PHASE_BAD)/late_phase.sdc
	echo 'set_clock_latency -source 0 [get_clocks scan_ph2]' >> $(PHASE_BAD)/late_phase.sdc
	$(call phase_spacing,$(PHASE_BAD)/late_phase.sdc,$(PHASE_BAD)/sessions,SS,$(PHASE_BAD))
	test "$$(head -n 1 $(PHASE_BAD)/result.txt)" = FAIL
	grep -qx 'failed separation_SS' $(PHASE_BAD)/result.txt
