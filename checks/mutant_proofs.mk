# ==============================================================================
# mutant_proofs.mk : equivalence proofs of mutant survivors
# ==============================================================================

JDE_ROOT       ?= $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST))/..)))
LEVEL          ?= jde
MUTANT_RTL     ?= $(JDE_ROOT)/rtl
MUTANT_TOP     ?= $(or $(TOP),$(LEVEL))
MUTANT_DIR     ?= $(JDE_ROOT)/build/$(LEVEL)/mutant_proofs
MUTANT_SECONDS ?= 1200

# Survivors to prove, by draw and number, and mutants that change the
# outputs, which the check must refute
MUTANT_PROOFS  ?= default_5 default_17 draw1_18 s4_28
MUTANT_FAULTS  := fault_counter

MUTANT_SOURCES := jde_sync jde_clock_gate jde_bank_ram jde_detect jde_interp jde_timing jde_tie \
                  jde_stream jde_pattern_bank jde_hist_bank jde_qscale_rom jde_fit jde_regs jde_ring $(MUTANT_TOP)

.PHONY: mutant-proofs mutant-proofs-faults
.PRECIOUS: $(MUTANT_DIR)/%/step.aig $(MUTANT_DIR)/%/proof.log

# ------------------------------------------------------------------------------
# Models
# ------------------------------------------------------------------------------

# Flattened bit-level model of one RTL copy on clk_smp alone
define mutant_model
	mkdir -p $(1)
	cd $(1) && TMPDIR=/tmp yosys -q -l read.log -p "read_verilog -sv -lib $(JDE_ROOT)/checks/mutant_boxes.v; \
	    read_slang --top $(MUTANT_TOP) -I $(2) $(addprefix -D ,$(RTL_DEFINES)) --ignore-timing --ignore-assertions \
	    $(foreach f,$(MUTANT_SOURCES),$(2)/$(f).v); \
	    proc; flatten; opt_clean; memory -nomap; memory_map; opt_clean; setattr -unset init; \
	    write_json design.json" > /dev/null
	python3 $(JDE_ROOT)/checks/mutant_model.py $(1)/design.json $(1)/words.json $(MUTANT_TOP)
	cd $(1) && TMPDIR=/tmp yosys -q -p "read_json words.json; techmap; opt_clean; write_json model.json" > /dev/null
endef

$(MUTANT_DIR)/clean/model.json:
	$(call mutant_model,$(MUTANT_DIR)/clean,$(MUTANT_RTL))

# Mutated copy of the RTL, its model, and the next-state miter
$(MUTANT_DIR)/%/step.aig: $(MUTANT_DIR)/clean/model.json $(JDE_ROOT)/tests/cases/mutant_%.patch
	rm -rf $(MUTANT_DIR)/$*
	mkdir -p $(MUTANT_DIR)/$*/src
	cp -r $(MUTANT_RTL) $(MUTANT_DIR)/$*/src/rtl
	cd $(MUTANT_DIR)/$*/src && patch -s -p1 < $(JDE_ROOT)/tests/cases/mutant_$*.patch
	$(call mutant_model,$(MUTANT_DIR)/$*,$(MUTANT_DIR)/$*/src/rtl)
	python3 $(JDE_ROOT)/checks/mutant_step.py $(MUTANT_DIR)/clean/model.json \
	    $(MUTANT_DIR)/$*/model.json $(MUTANT_DIR)/$*/step.json
	cd $(MUTANT_DIR)/$* && TMPDIR=/tmp yosys -q -l step.log $(JDE_ROOT)/checks/mutant_step.ys > /dev/null

# ------------------------------------------------------------------------------
# Proofs
# ------------------------------------------------------------------------------

# Property-directed reachability from the all-zero state. A miter that
# synthesis already reduced to a constant 0 has nothing left to prove; an
# empty or cut miter file is no such proof.
$(MUTANT_DIR)/%/proof.log: $(MUTANT_DIR)/%/step.aig
	cd $(MUTANT_DIR)/$* && { /usr/bin/time -f "wall %e s" timeout $$(( $(MUTANT_SECONDS) + 600 )) \
	    yosys-abc -c "read_aiger step.aig; print_stats; pdr -T $(MUTANT_SECONDS); print_status"; \
	    echo "exit $$?"; } > proof.log 2>&1 || true

mutant-proofs: $(foreach m,$(MUTANT_PROOFS),$(MUTANT_DIR)/$(m)/proof.log)
	@status=0; for m in $(MUTANT_PROOFS); do \
	    dir=$(MUTANT_DIR)/$$m; \
	    if grep -q '^exit 0' $$dir/proof.log && grep -q '^Property proved' $$dir/proof.log; then \
	        echo "mutant $$m: proved ($$(grep '^wall' $$dir/proof.log))"; \
	    elif head -2 $$dir/step.aig | awk 'NR == 1 { ok = $$4 == 0 && $$5 == 1 && $$6 == 0 } \
	                                       NR == 2 { constant = ok && $$0 == "0" } \
	                                       END { exit !(NR == 2 && constant) }'; then \
	        echo "mutant $$m: proved, the miter is a constant 0"; \
	    else \
	        echo "mutant $$m: NOT proved, see $$dir/proof.log"; status=1; \
	    fi; \
	done; exit $$status

mutant-proofs-faults: $(foreach m,$(MUTANT_FAULTS),$(MUTANT_DIR)/$(m)/proof.log)
	@status=0; for m in $(MUTANT_FAULTS); do \
	    if grep -q 'was asserted in frame' $(MUTANT_DIR)/$$m/proof.log; then \
	        echo "mutant $$m: refuted, as it must be"; \
	    else \
	        echo "mutant $$m: NOT refuted, see $(MUTANT_DIR)/$$m/proof.log"; status=1; \
	    fi; \
	done; exit $$status
