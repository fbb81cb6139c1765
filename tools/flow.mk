# ==============================================================================
# flow.mk : synthesis and layout through global placement
# ==============================================================================

JDE_ROOT  ?= $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST))/..)))
FLOW_HOME ?= /opt/orfs/flow
THREADS   ?= 8

SYNTH_DIR   := $(JDE_ROOT)/build/synth
FLOW_DIR    := $(JDE_ROOT)/build/flow
RESULTS_DIR := $(FLOW_DIR)/results/asap7/jde/base
REPORTS_DIR := $(FLOW_DIR)/reports/asap7/jde/base

# The RTL as design.json lists it, else every file of rtl/
RTL_FILES ?= $(if $(wildcard $(JDE_ROOT)/design.json),\
    $(addprefix $(JDE_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(JDE_ROOT)/design.json)),\
    $(sort $(wildcard $(JDE_ROOT)/rtl/*.v)))
FUNC_SDC  := $(JDE_ROOT)/constraints/jde_func.sdc
FLOW_TCL  := $(filter-out %/place_report.tcl,$(wildcard $(JDE_ROOT)/flow/*.tcl))

# ------------------------------------------------------------------------------
# Synthesis (gatesyn)
# ------------------------------------------------------------------------------

$(SYNTH_DIR)/jde.v: $(RTL_FILES) $(JDE_ROOT)/tools/synth.tcl $(FUNC_SDC)
	mkdir -p $(SYNTH_DIR)
	cd $(JDE_ROOT) && JDE_ROOT=$(JDE_ROOT) FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) \
	    gatesyn tools/synth.tcl $(SYNTH_DIR) $(RTL_FILES) > $(SYNTH_DIR)/gatesyn.log 2>&1 \
	    || { tail -40 $(SYNTH_DIR)/gatesyn.log; exit 1; }

# ------------------------------------------------------------------------------
# Layout (ORFS stages on laypnr)
# ------------------------------------------------------------------------------

# The stock bars on the smallest cells, the four-drive flop without a scan
# twin, and SLVT registers and clock gates, so that these stay LVT. Scan flops
# and clock gates come in by script, and repair may size them. The platform
# overwrites the variable, so it goes on the command line.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFF*_SL SDF*_SL ICG*_SL DHL*_SL DLL*_SL

# Synthesis is done here, so the flow's own step is marked as made.
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(JDE_ROOT)/flow/config.mk \
    FLOW_HOME=$(FLOW_HOME) \
    WORK_HOME=$(FLOW_DIR) \
    OPENROAD_EXE=/usr/local/bin/laypnr \
    NUM_CORES=$(THREADS) \
    DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
    -o $(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil

# A changed hook or setting restarts the flow at its first stage; each stage
# then runs only if its input is newer.
$(RESULTS_DIR)/1_2_yosys.v: $(SYNTH_DIR)/jde.v $(JDE_ROOT)/flow/config.mk $(FLOW_TCL)
	mkdir -p $(RESULTS_DIR)
	cp $(SYNTH_DIR)/jde.v $@

$(RESULTS_DIR)/1_2_yosys.sdc: $(FUNC_SDC)
	mkdir -p $(RESULTS_DIR)
	cp $(FUNC_SDC) $@

.PHONY: synth floorplan place place-report flow-check flow-check-faults flow-clean

synth: $(SYNTH_DIR)/jde.v

floorplan: $(RESULTS_DIR)/1_2_yosys.v $(RESULTS_DIR)/1_2_yosys.sdc
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

# Setup at the slow corner and cells by unit: as placed, before the setup
# repair, and after it
PLACE_REPORT = cd $(JDE_ROOT) && JDE_SDC=$(FUNC_SDC) JDE_ODB=$(RESULTS_DIR)/$(1).odb \
    JDE_REPORTS=$(REPORTS_DIR) JDE_TAG=$(2) FLOW_HOME=$(FLOW_HOME) \
    laypnr -threads $(THREADS) -exit tools/place_report.tcl > $(REPORTS_DIR)/$(2).log 2>&1 \
    || { tail -20 $(REPORTS_DIR)/$(2).log; exit 1; }

place-report: place
	$(call PLACE_REPORT,3_4_place_resized,placed)
	$(call PLACE_REPORT,3_place,repaired)
	python3 scripts/place_summary.py $(REPORTS_DIR) placed > $(REPORTS_DIR)/placed_summary.txt
	python3 scripts/place_summary.py $(REPORTS_DIR) repaired > $(REPORTS_DIR)/repaired_summary.txt
	@grep -h -A1 "^worst slack" $(REPORTS_DIR)/placed_summary.txt $(REPORTS_DIR)/repaired_summary.txt

flow-check: place
	cd $(JDE_ROOT) && JDE_ODB=$(RESULTS_DIR)/3_place.odb laypnr -exit scripts/check_floorplan.tcl

# The floorplan check must fail each rule that a spoiled copy breaks.
flow-check-faults: place
	cd $(JDE_ROOT) && JDE_ODB=$(RESULTS_DIR)/3_place.odb laypnr -exit tests/cases/floorplan_faults.tcl

flow-clean:
	rm -rf $(FLOW_DIR)
