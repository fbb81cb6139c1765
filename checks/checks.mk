# ==============================================================================
# checks.mk : the project's own checks of targets outside sign-off
# ==============================================================================

JDE_ROOT    ?= $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST))/..)))

# ------------------------------------------------------------------------------
# Level
# ------------------------------------------------------------------------------

LEVEL       ?= jde
TOP         ?= $(LEVEL)
DESIGN_JSON ?= $(JDE_ROOT)/$(if $(filter jde,$(LEVEL)),design.json,designs/$(LEVEL).json)
RESULTS_DIR ?= $(JDE_ROOT)/build/flow/results/asap7/$(LEVEL)/base
SYNTH_DIR   ?= $(JDE_ROOT)/build/$(LEVEL)/synth
CHECKS_DIR  ?= $(JDE_ROOT)/build/$(LEVEL)/checks

# Fields of the design description, each read once on first use, so that a
# make call that runs no check never reads it
design_info = $(shell cd $(JDE_ROOT) && JDE_ROOT=$(JDE_ROOT) python3 checks/design_info.py $(DESIGN_JSON) $(1))
define design_field
$(1) = $$(eval $(1) := $$(call design_info,$(2)))$$($(1))
endef
$(eval $(call design_field,CHECK_TOP,top))
$(eval $(call design_field,CHECK_LANES,lanes))
$(eval $(call design_field,CHECK_PERIOD,period))
$(eval $(call design_field,CHECK_RTL,files))
$(eval $(call design_field,CHECK_INC,inc))
$(eval $(call design_field,CHECK_SDC,sdc))
$(eval $(call design_field,CHECK_BENCH_FILES,bench-files))
$(eval $(call design_field,CHECK_BENCH_INC,bench-inc))
$(eval $(call design_field,CHECK_BENCH_DEFINES,bench-defines))
$(eval $(call design_field,CHECK_BENCH_TESTS,bench-tests))

# Tool runs: clock gating, scan shift, outputs after reset, power ratios,
# operand isolation, loop sum terms
include $(JDE_ROOT)/tools/checks.mk

.PHONY: check-design checks checks-faults check-slvt check-slvt-placed check-slvt-final check-slvt-faults

# The level's top module carries the level's name, or the four-lane name for
# the fast grade (the Makefile's TOP).
check-design:
	@test -n "$(CHECK_TOP)" -a -n "$(CHECK_LANES)" -a -n "$(CHECK_RTL)" -a -n "$(CHECK_PERIOD)" \
	    || { echo "checks: FAIL no readable design description at $(DESIGN_JSON)"; exit 1; }
	@test "$(CHECK_TOP)" = "$(TOP)" \
	    || { echo "checks: FAIL $(DESIGN_JSON) has top $(CHECK_TOP), and the level $(LEVEL) has $(TOP)"; exit 1; }
	@echo "checks: level $(LEVEL), top $(CHECK_TOP), $(CHECK_LANES) lanes, clk_smp $(CHECK_PERIOD) ns, $(DESIGN_JSON)$(if $(CHECK_BENCH_DEFINES), with $(CHECK_BENCH_DEFINES))"

# ------------------------------------------------------------------------------
# SLVT share
# ------------------------------------------------------------------------------

check-slvt: check-slvt-placed check-slvt-final

check-slvt-placed: check-design $(CHECKS_DIR)/netlist/3_place.v
	cd $(JDE_ROOT) && python3 checks/slvt_share.py $(CHECKS_DIR)/netlist/3_place.v

check-slvt-final: check-design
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
	    check-power-activity check-power check-power-load-faults check-power-workload-faults \
	    check-operand-isolation check-loop-sum check-bench-second

# Every check on its spoiled input
checks-faults:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k \
	    check-clock-gating-faults check-slvt-faults check-scan-faults check-reset-x-faults check-power-faults \
	    check-operand-isolation-faults check-loop-sum-faults
