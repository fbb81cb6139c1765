# ==============================================================================
# checks.mk : the project's own checks of targets outside sign-off
# ==============================================================================

JDE_ROOT    ?= $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST))/..)))
RESULTS_DIR ?= $(JDE_ROOT)/build/flow/results/asap7/jde/base
CHECKS_DIR  ?= $(JDE_ROOT)/build/checks

# Tool runs: clock gating, scan shift, outputs after reset, power ratios,
# operand isolation, loop sum terms
include $(JDE_ROOT)/tools/checks.mk

.PHONY: checks checks-faults check-slvt check-slvt-placed check-slvt-final check-slvt-faults

# ------------------------------------------------------------------------------
# SLVT share
# ------------------------------------------------------------------------------

check-slvt: check-slvt-placed check-slvt-final

check-slvt-placed: $(CHECKS_DIR)/netlist/3_place.v
	cd $(JDE_ROOT) && python3 checks/slvt_share.py $<

check-slvt-final:
	cd $(JDE_ROOT) && python3 checks/slvt_share.py $(RESULTS_DIR)/6_final.v

# A netlist with a third of its logic in SLVT must fail on its share.
check-slvt-faults:
	@mkdir -p $(CHECKS_DIR)
	cd $(JDE_ROOT) && python3 checks/slvt_share.py tests/cases/slvt_share_over.v \
	    > $(CHECKS_DIR)/slvt_faults.log 2>&1; \
	    status=$$?; cat $(CHECKS_DIR)/slvt_faults.log; \
	    [ $$status -ne 0 ] && grep -q '^slvt_share: FAIL .* cells SLVT' $(CHECKS_DIR)/slvt_faults.log \
	    && echo "slvt_share: the check failed the SLVT-heavy netlist, as it must"

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

# Every check on the routed design, for the sign-off run
checks:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k CHECK_STAGE=6_final RESET_NETLIST=$(RESULTS_DIR)/6_final.v \
	    check-clock-gating check-slvt check-scan check-reset-x check-reset-x-netlist \
	    check-power-activity check-power check-power-workload-faults check-operand-isolation check-loop-sum \
	    check-bench-second

# Every check on its spoiled input
checks-faults:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k \
	    check-clock-gating-faults check-slvt-faults check-scan-faults check-reset-x-faults check-power-faults \
	    check-operand-isolation-faults check-loop-sum-faults
