# ============================================================================
# flat_timing.mk : flat timing of bse_top through its partitions
# ============================================================================

FLAT_PANEL   ?= build/signoff/bse_panel
FLAT_TOP     ?= build/signoff/bse_top
FLAT_BUILD   ?= build/flat
FLAT_THREADS ?= 2
FLAT_TIMEOUT ?= 1800
FLAT_MODES   ?= func bist shift capture
FLAT_CORNERS ?= SS FF
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7

FLAT_TIMING_RESULT := build/checks/flat_timing
FLAT_TIMING_BAD    := $(FLAT_BUILD)/flat_timing_bad

.PHONY: check-flat_timing check-flat_timing-bad

# $(call flat_timing,CONSTRAINTS,SESSIONS,MODES,CORNERS,RESULT): one sta
# session per mode and corner, gathered into RESULT/result.txt. A session
# that stops early or runs out of time leaves no result and counts as failed.
define flat_timing
	rm -rf $(2) && mkdir -p $(2) $(5)
	for mode in $(3); do \
	  for corner in $(4); do \
	    session=$(2)/$${mode}_$$corner; \
	    CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_PANEL=$(FLAT_PANEL) CHECK_TOP=$(FLAT_TOP) \
	      CHECK_CONSTRAINTS=$(1) CHECK_OUT=$$session PLATFORM_DIR=$(PLATFORM_DIR) \
	      timeout $(FLAT_TIMEOUT) sta -no_splash -threads $(FLAT_THREADS) -exit checks/flat_timing.tcl > $$session.log 2>&1 \
	      || rm -f $$session/result.txt; \
	  done; \
	done
	{ \
	  passed=$$(cat $(foreach mode,$(3),$(foreach corner,$(4),$(2)/$(mode)_$(corner)/result.txt)) 2>/dev/null | grep -cx PASS); \
	  if [ "$$passed" -eq $(words $(foreach mode,$(3),$(4))) ]; then echo PASS; else echo FAIL; fi; \
	  echo "sessions $(words $(foreach mode,$(3),$(4)))"; \
	  for mode in $(3); do \
	    for corner in $(4); do \
	      session=$(2)/$${mode}_$$corner; \
	      if [ -s $$session/result.txt ]; then tail -n +2 $$session/result.txt; \
	      else echo "failed run_$${mode}_$$corner"; fi; \
	    done; \
	  done; \
	} > $(5)/result.txt
	cat $(5)/result.txt
endef

check-flat_timing:
	$(call flat_timing,constraints,$(FLAT_BUILD)/flat_timing,$(FLAT_MODES),$(FLAT_CORNERS),$(FLAT_TIMING_RESULT))
	test "$$(head -n 1 $(FLAT_TIMING_RESULT)/result.txt)" = PASS

# core_clk 100 ps short in a copy of the constraints, timed in func at SS
check-flat_timing-bad:
	rm -rf $(FLAT_TIMING_BAD) && mkdir -p $(FLAT_TIMING_BAD)/constraints
	cp constraints/bse_top.sdc constraints/bse_top_func.sdc $(FLAT_TIMING_BAD)/constraints/
	sed -i 's/-name core_clk -period 904.2 /-name core_clk -period 804.2 /' $(FLAT_TIMING_BAD)/constraints/bse_top.sdc
	grep -q -- '-name core_clk -period 804.2 ' $(FLAT_TIMING_BAD)/constraints/bse_top.sdc
	$(call flat_timing,$(FLAT_TIMING_BAD)/constraints,$(FLAT_TIMING_BAD)/sessions,func,SS,$(FLAT_TIMING_BAD))
	test "$$(head -n 1 $(FLAT_TIMING_BAD)/result.txt)" = FAIL
	grep -qx 'failed setup_slack_func_SS' $(FLAT_TIMING_BAD)/result.txt
