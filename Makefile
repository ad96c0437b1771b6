# ============================================================================
# Makefile : build, test and sign-off targets of Tarwhine-BSE
# ============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff

.PHONY: all ci cases cases-check panel-count bench bench-panel bench-power-up bench-power-up-bad
.PHONY: early-panel early-top signoff-panel signoff-top signoff-top-eco1 signoff-top-routed signoff top-bumps
all: ci

include flow.mk
include eco/bse_top_eco.mk
include eco/bse_top_eco2.mk

# ----------------------------------------------------------------------------
# Test inputs from the reference model
# ----------------------------------------------------------------------------
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

cases-check:
	$(PYTHON) model/gen_cases.py --out build/cases
	diff -r --exclude=README* tests/cases build/cases

# ----------------------------------------------------------------------------
# Partition cell count at both sizes of the fine datapath
# ----------------------------------------------------------------------------
COUNT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* *_ASAP7_75t_SL

panel-count:
	for multiplies in 4 8; do \
	  mkdir -p build/flow/count$$multiplies; \
	  OMP_NUM_THREADS=2 $(MAKE) -C $(FLOW_HOME) --no-print-directory \
	    DESIGN_CONFIG=$(CURDIR)/flow/bse_panel/config.mk \
	    WORK_HOME=$(CURDIR)/build/flow/count$$multiplies PROJECT_ROOT=$(CURDIR) \
	    NUM_CORES=2 DONT_USE_CELLS='$(COUNT_DONT_USE)' \
	    VERILOG_TOP_PARAMS="FINE_MULTS $$multiplies" synth > build/flow/count$$multiplies.log 2>&1 || exit 1; \
	  printf 'FINE_MULTS=%s ' $$multiplies; \
	  flow/count_cells.sh build/flow/count$$multiplies/reports/asap7/bse_panel/base/synth_stat.txt || exit 1; \
	done

# ----------------------------------------------------------------------------
# Function checks from the sources
# ----------------------------------------------------------------------------
bench:
	$(SIGNOFF) run signoff/bse_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/bse_top.bench

bench-panel:
	$(SIGNOFF) run signoff/bse_panel.toml --only lock,design,bench,coverage,mutants --out build/signoff/bse_panel.bench

# The power_up test of bse_tb from random power-up states, in each release
# order (tb/power_up.sh, Verilator outside the sign-off bench, which starts
# from zeros)
POWER_UP_RTL := $(sort $(wildcard rtl/*.v))
bench-power-up:
	tb/power_up.sh build/power_up/design build/power_up/result.txt $(POWER_UP_RTL)

# Spoiled: the lite_clk divider held through the joint reset, so the slave's
# clock stops before its synchronizer has seen the reset. The test must fail.
bench-power-up-bad:
	mkdir -p build/power_up/bad
	sed 's/if (lite_align) begin/if (joint_reset) begin/' rtl/bse_top.v > build/power_up/bad/bse_top.v
	! cmp -s rtl/bse_top.v build/power_up/bad/bse_top.v
	! tb/power_up.sh build/power_up/bad build/power_up/bad/result.txt \
	  $(filter-out rtl/bse_top.v,$(POWER_UP_RTL)) build/power_up/bad/bse_top.v
	grep -q '^failed order=together' build/power_up/bad/summary.txt

# ----------------------------------------------------------------------------
# Constraint checks before routing
# ----------------------------------------------------------------------------
early-panel: panel-place
	$(SIGNOFF) run signoff/bse_panel.toml --early $(PANEL_RESULTS)/3_place.odb --out build/signoff/bse_panel.early

early-top:
	$(MAKE) -f flow.mk panel-views PANEL_VIEW_STAGE=3_place
	$(MAKE) -f flow.mk top-synth PANEL_VIEW_STAGE=3_place
	$(SIGNOFF) run signoff/bse_top.toml --early $(TOP_RESULTS)/1_synth.v --out build/signoff/bse_top.early

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci: cases-check bench bench-panel bench-power-up bench-power-up-bad \
    check-four_state_reset check-four_state_reset-bad \
    panel-place check-floorplan check-floorplan-bad early-panel early-top

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------
# SIGNOFF_ARGS passes more options to the whole runs, for example --record
SIGNOFF_CORES ?= 12
SIGNOFF_ARGS  ?=
signoff-panel:
	$(MAKE) -f flow.mk panel-final
	$(SIGNOFF) run signoff/bse_panel.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out build/signoff/bse_panel

# The top is handed over after the second round of its timing ECO
# (eco/bse_top_eco2.mk); the first round's database and the routed database
# before the ECO have configurations of their own
signoff-top: top-eco2-final
	$(SIGNOFF) run signoff/bse_top_eco2.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out build/signoff/bse_top_eco2

signoff-top-eco1: top-eco-final
	$(SIGNOFF) run signoff/bse_top_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out build/signoff/bse_top_eco

signoff-top-routed: top-final
	$(SIGNOFF) run signoff/bse_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out build/signoff/bse_top

# Bump feed points of the top, from its grid
top-bumps:
	$(FLOW_ENV) BUMP_DB=$(TOP_RESULTS)/2_floorplan.odb BUMP_OUT=signoff/bse_top.bumps.toml \
	  openroad -threads 1 -exit -no_init flow/bse_top/bump_map.tcl

# Each part runs even when one before it fails (a sign-off run that is not
# PASS ends with an error), and the target fails if any part failed. On the
# tenth pass make stopped at the top's failed run and left the own checks out.
signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff-panel || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Own checks of the targets that sign-off does not measure (checks/)
# ----------------------------------------------------------------------------
# Each fragment gives check-NAME and check-NAME-bad, which succeeds only when
# the check fails on a spoiled input. Every check runs, and any miss fails.
# The top's checks read its database after the second round of the ECO.
FLAT_TOP         := build/signoff/bse_top_eco2
TOP_FINAL_DB     := $(ECO2_RESULTS)/6_final.odb
TOP_FINAL_SPEF   := $(ECO2_RESULTS)/6_final.spef
GATE_TOP_NETLIST := $(ECO2_RESULTS)/6_final.v
include $(sort $(wildcard checks/*.mk))
OWN_CHECKS := $(patsubst checks/%.mk,%,$(sort $(wildcard checks/*.mk)))

.PHONY: own-checks own-checks-bad
own-checks:
	status=0; for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory check-$$check || status=1; done; exit $$status

own-checks-bad:
	status=0; for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory check-$$check-bad || status=1; done; exit $$status
