# ==============================================================================
# Makefile : build, test and sign-off of the jitter engine
# ==============================================================================

JDE_ROOT := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
SIGNOFF  ?= signoff
CONFIG   := signoff/jde.toml

.PHONY: all test bench mutants early views signoff eco-checks qscale clean

all: place

# Tool-specific stages: synthesis, layout, equivalence
include tools/flow.mk

# The project's own checks of targets that sign-off does not measure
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

bench: eco-sources
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff-bench

mutants: eco-sources
	$(SIGNOFF) run $(CONFIG) --only mutants --out build/signoff-mutants

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# GDS, LEF, Liberty, netlists, SPEF and SDC of the routed layout in
# build/views; a view that is missing or empty fails the target.
views: $(VIEW_FILES)
	@status=0; for view in $(VIEW_FILES); do \
	    [ -s $$view ] || { echo "views: $$view is missing or empty"; status=1; }; \
	done; exit $$status

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

early: place $(RESULTS_DIR)/3_place.def
	$(SIGNOFF) run $(CONFIG) --early $(RESULTS_DIR)/3_place.def --out build/signoff-early

# Continuous integration: sources, bench and mutants, then the flow through
# placement with its own checks, equivalence and the early sign-off
test: eco-sources
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-ci
	$(MAKE) flow-check flow-check-faults flow-constraints flow-constraints-faults
	$(MAKE) equivalence
	$(MAKE) early
	$(ECO_CHECKS) check-bench-second

# The own checks of the release: the ECO's layout, with the patched sources.
# The flop of the change that no chain reaches is listed with its reason.
ECO_CHECKS = $(MAKE) --no-print-directory -C $(JDE_ROOT)/build/eco/src -f checks/checks.mk \
    JDE_ROOT=$(JDE_ROOT)/build/eco/src RESULTS_DIR=$(ECO_RESULTS) SYNTH_DIR=$(ECO_SYNTH_DIR) \
    CHECKS_DIR=$(JDE_ROOT)/build/eco/checks UNSCANNED_LIST=$(JDE_ROOT)/eco/unscanned_flops.txt \
    PLACED_RESULTS_DIR=$(RESULTS_DIR)

eco-checks: eco-finish
	$(ECO_CHECKS) -k checks

# The 1.3 layout to GDS, its metal-only ECO, the hand-off views, the sign-off
# command in full, then the project's own checks of the routed design. Every
# part runs, and any failure fails the target.
signoff: eco-finish eco-synth
	@status=0; \
	$(MAKE) views || status=1; \
	$(SIGNOFF) run $(CONFIG) --out build/signoff || status=1; \
	$(MAKE) eco-patch-faults || status=1; \
	$(MAKE) -k clock-check clock-check-faults CLOCK_STAGE=6_final \
	    CLOCK_RESULTS=$(ECO_RESULTS) CLOCK_REPORTS=$(ECO_REPORTS) || status=1; \
	$(ECO_CHECKS) -k checks || status=1; \
	exit $$status

clean:
	rm -rf build/*
