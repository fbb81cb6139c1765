# ==============================================================================
# Makefile : build, test and sign-off of the jitter engine
# ==============================================================================

JDE_ROOT := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
SIGNOFF  ?= signoff

# ------------------------------------------------------------------------------
# Level
# ------------------------------------------------------------------------------

# jde is the three-lane macro and jde4 the four-lane one, both at
# 1.125 GHz. jde4f is the four-lane engine's fast grade at 1.25 GHz, which
# keeps the top module jde4, so that one bench serves it. Each level has its
# own design description, sign-off configuration and build folders.
LEVELS := jde jde4 jde4f
LEVEL  ?= jde
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL is '$(LEVEL)', which is none of $(LEVELS))
endif

TOP_jde   := jde
TOP_jde4  := jde4
TOP_jde4f := jde4
TOP       := $(TOP_$(LEVEL))

DESIGN_JSON := $(if $(filter jde,$(LEVEL)),design.json,designs/$(LEVEL).json)
CONFIG      := signoff/$(LEVEL).toml
CHECKS_DIR  := $(JDE_ROOT)/build/$(LEVEL)/checks
SIGNOFF_OUT := build/$(LEVEL)/signoff

.PHONY: all test test-level bench mutants early views signoff signoff-level eco-checks qscale clean

all: place

# Tool-specific stages: synthesis, layout, equivalence
include tools/flow.mk

# The project's own checks of targets that sign-off does not measure. They
# read the level's results, synthesized netlist, spare list and design
# description from the variables set above and in tools/flow.mk.
include checks/checks.mk

# Equivalence proofs of mutant survivors, outside CI
include checks/mutant_proofs.mk

# ------------------------------------------------------------------------------
# Generated sources
# ------------------------------------------------------------------------------

# The Q-scale table in the RTL and in the model share one generator.
qscale:
	python3 scripts/gen_qscale.py

# ------------------------------------------------------------------------------
# Verification
# ------------------------------------------------------------------------------

bench:
	$(SIGNOFF) run -j $(THREADS) $(CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)-bench

mutants:
	$(SIGNOFF) run -j $(THREADS) $(CONFIG) --only mutants --out $(SIGNOFF_OUT)-mutants

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# GDS, LEF, Liberty, netlists, SPEF and SDC of the routed layout in
# build/views/LEVEL; a view that is missing or empty fails the target.
views: $(VIEW_FILES)
	@status=0; for view in $(VIEW_FILES); do \
	    [ -s $$view ] || { echo "views: $$view is missing or empty"; status=1; }; \
	done; exit $$status

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

early: place $(RESULTS_DIR)/3_place.def
	$(SIGNOFF) run -j $(THREADS) $(CONFIG) --early $(RESULTS_DIR)/3_place.def --out $(SIGNOFF_OUT)-early

# Continuous integration of every level: sources, bench and mutants, then
# the flow through placement with its own checks, equivalence and the early
# sign-off. The levels run side by side at CI_THREADS threads each, so that
# three fit the machine's 15 cores. Each level writes its own log in build/ci,
# which is printed whole when the level ends. Every part of every level runs,
# and any failure fails the target.
CI_THREADS ?= 4
CI_DIR     := build/ci

test:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@for level in $(LEVELS); do \
	    { start=$$(date +%s); \
	      $(MAKE) --no-print-directory LEVEL=$$level THREADS=$(CI_THREADS) test-level > $(CI_DIR)/$$level.log 2>&1; \
	      echo $$? > $(CI_DIR)/$$level.status; \
	      echo "$$(( $$(date +%s) - start ))" > $(CI_DIR)/$$level.seconds; \
	      flock $(CI_DIR)/print.lock sh -c 'cat $$1.log; echo "test: $$0 ended with status $$(cat $$1.status) after $$(cat $$1.seconds) s"' \
	          $$level $(CI_DIR)/$$level; } & \
	done; wait
	@status=0; for level in $(LEVELS); do \
	    [ "$$(cat $(CI_DIR)/$$level.status 2>/dev/null)" = 0 ] || { echo "test: $$level failed"; status=1; }; \
	done; exit $$status

test-level:
	@status=0; \
	$(SIGNOFF) run -j $(THREADS) $(CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)-ci || status=1; \
	$(MAKE) flow-check flow-check-faults flow-constraints flow-constraints-faults || status=1; \
	$(MAKE) equivalence || status=1; \
	$(MAKE) early || status=1; \
	$(MAKE) check-bench-second || status=1; \
	exit $$status

# The own checks of an ECO's layout, with the patched sources
ECO_UNSCANNED ?= none
ECO_CHECKS = $(MAKE) --no-print-directory -C $(ECO_SOURCES) -f checks/checks.mk \
    JDE_ROOT=$(ECO_SOURCES) LEVEL=$(LEVEL) TOP=$(TOP) DESIGN_JSON=design.json RESULTS_DIR=$(ECO_RESULTS) \
    SYNTH_DIR=$(ECO_SYNTH_DIR) CHECKS_DIR=$(ECO_BUILD)/checks SPARE_LIST=$(ECO_RESULTS)/spare_cells.txt \
    UNSCANNED_LIST=$(ECO_UNSCANNED) PLACED_RESULTS_DIR=$(RESULTS_DIR)

eco-checks: eco-finish
	$(ECO_CHECKS) -k checks

# Every level from its sources to GDS, its hand-off views and their
# comparison with flat timing, the sign-off command in full, then the
# project's own checks of the routed design. The levels run one after the
# other, so that two whole sign-off runs never share the machine. Every part
# runs, and any failure fails the target.
signoff:
	@status=0; for level in $(LEVELS); do \
	    $(MAKE) --no-print-directory LEVEL=$$level signoff-level || { echo "signoff: $$level failed"; status=1; }; \
	done; exit $$status

signoff-level: gds
	@status=0; \
	$(MAKE) views || status=1; \
	$(MAKE) views-compare views-compare-faults || status=1; \
	$(SIGNOFF) run -j $(THREADS) $(CONFIG) --out $(SIGNOFF_OUT)-full || status=1; \
	$(MAKE) -k clock-check clock-check-faults CLOCK_STAGE=6_final || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status

clean:
	rm -rf build/*
