# ==============================================================================
# flow.mk : synthesis, layout and equivalence of the jitter engine
# ==============================================================================

JDE_ROOT    ?= $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST))/..)))
FLOW_HOME   ?= /opt/orfs/flow
THREADS     ?= 8
LEVEL       ?= jde
DESIGN_JSON ?= $(if $(filter jde,$(LEVEL)),design.json,designs/$(LEVEL).json)

# The level names every result folder. Its top module (TOP) names the
# synthesized netlist and the flow's design.
LEVEL_DIR   := $(JDE_ROOT)/build/$(LEVEL)
SYNTH_DIR   := $(LEVEL_DIR)/synth
NETLIST      = $(SYNTH_DIR)/$(TOP).v
FLOW_DIR    := $(JDE_ROOT)/build/flow
STAMP_DIR   := $(FLOW_DIR)/stamps/$(LEVEL)
RESULTS_DIR := $(FLOW_DIR)/results/asap7/$(LEVEL)/base
REPORTS_DIR := $(FLOW_DIR)/reports/asap7/$(LEVEL)/base
LOG_DIR     := $(FLOW_DIR)/logs/asap7/$(LEVEL)/base
ECO_RESULTS := $(FLOW_DIR)/results/asap7/$(LEVEL)/eco
ECO_REPORTS := $(FLOW_DIR)/reports/asap7/$(LEVEL)/eco
ECO_LOGS    := $(FLOW_DIR)/logs/asap7/$(LEVEL)/eco
PLATFORM    := $(FLOW_HOME)/platforms/asap7

# The RTL as the level's design description lists it
RTL_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    $(JDE_ROOT)/$(DESIGN_JSON))
ifeq ($(strip $(RTL_FILES)),)
$(error no RTL files in $(DESIGN_JSON))
endif
# Top module, defines and clk_smp period of the level. The fast grade keeps
# the top module jde4, and its define selects the registers it adds.
TOP         ?= $(LEVEL)
RTL_DEFINES ?= $(shell cd $(JDE_ROOT) && python3 checks/design_info.py $(DESIGN_JSON) defines)
SMP_PERIOD_PS := $(shell cd $(JDE_ROOT) && python3 -c 'import sys; print("%g" % (float(sys.argv[1]) * 1000))' \
    $$(python3 checks/design_info.py $(DESIGN_JSON) period))
ifeq ($(strip $(SMP_PERIOD_PS)),)
$(error no clk_smp period in $(DESIGN_JSON))
endif
export JDE_SMP_PERIOD_PS := $(SMP_PERIOD_PS)
export JDE_DEFINES       := $(RTL_DEFINES)

FUNC_SDC  := constraints/jde_func.sdc
SHIFT_SDC := constraints/jde_shift.sdc

.PHONY: FORCE
FORCE:

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# Each stage has a stamp that holds the hash of its inputs' content and its
# settings. The stamp is rewritten only when that hash changes, and the stage's
# first result is then removed, so that the stage and all after it run again.
# A file that is only touched changes nothing.
define stamp_recipe
	@mkdir -p $(@D)
	@cd $(JDE_ROOT) && { sha256sum /dev/null $(STAGE_FILES_$*) && printf '%s\n' $(STAGE_SETTINGS_$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; \
	 else rm -f $(STAGE_RESTART_$*); mv $@.new $@; echo "stamp: inputs of $* changed"; fi
endef

$(STAMP_DIR)/%.sha256: FORCE
	$(stamp_recipe)

# Copies a file only when its content differs, so that its date moves only then.
define copy_if_changed
	@mkdir -p $(@D)
	@cmp -s $< $@ || { cp $< $@ && echo "copied $(notdir $<) to $(notdir $@)"; }
endef

# ------------------------------------------------------------------------------
# Synthesis (gatesyn)
# ------------------------------------------------------------------------------

STAGE_FILES_synth    = $(RTL_FILES) rtl/jde_top.vh tools/synth.tcl $(FUNC_SDC)
STAGE_SETTINGS_synth = $(LEVEL) $(TOP) $(RTL_DEFINES) $(SMP_PERIOD_PS)
STAGE_RESTART_synth  = $(NETLIST)

$(NETLIST): $(STAMP_DIR)/synth.sha256
	mkdir -p $(SYNTH_DIR)
	cd $(JDE_ROOT) && JDE_ROOT=$(JDE_ROOT) JDE_TOP=$(TOP) FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) \
	    gatesyn tools/synth.tcl $(SYNTH_DIR) $(RTL_FILES) > $(SYNTH_DIR)/gatesyn.log 2>&1 \
	    || { tail -40 $(SYNTH_DIR)/gatesyn.log; exit 1; }

# ------------------------------------------------------------------------------
# Layout stages (ORFS on laypnr)
# ------------------------------------------------------------------------------

# The stock bars the 1.5-drive cells; its bar on the small xp cells, set
# against congestion, is lifted, as in synthesis. Also barred are the
# four-drive flop without a scan twin, and SLVT registers and clock gates, so
# that these stay LVT. Scan flops and clock gates come in by script, and
# repair may size them. The platform overwrites the variable, so it goes on
# the command line. With the xp cells, hold repair takes the delay cells
# HB1xp67 to HB4xp67, which give up to twice the delay of BUFx2 per unit of
# area at the fast corner.
LAYOUT_DONT_USE := *x1p*_ASAP7* DFFHQx4_* DFF*_SL SDF*_SL ICG*_SL DHL*_SL DLL*_SL

# The tree builder aims at a bounded skew on the clock pins. Its buffers are
# SLVT, which takes about 40 ps off the insertion delay at the slow corner,
# with BUFx12 at the root.
CTS_SETTINGS := -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
    -root_buf BUFx12_ASAP7_75t_SL -max_skew 40 -apply_ndr root_only

# Hooks by stage; the stamps hash them, and ORFS is told to ignore their dates.
FLOORPLAN_HOOKS := flow/config.mk flow/$(LEVEL).mk flow/geometry.tcl flow/pins.tcl flow/macros.tcl \
    flow/pdn.tcl flow/scan_swap.tcl flow/layer_rc.tcl
PLACE_HOOKS     := flow/scan_stitch.tcl flow/spares.tcl flow/place_repair.tcl
CTS_HOOKS       := flow/cts_pre.tcl flow/cts_post.tcl
GRT_HOOKS       := flow/grt_pre.tcl flow/grt_post.tcl
ROUTE_HOOKS     :=
ECO_HOOKS       := flow/eco.tcl
FINISH_HOOKS    :=
LAYOUT_HOOKS    := $(FLOORPLAN_HOOKS) $(PLACE_HOOKS) $(CTS_HOOKS) $(GRT_HOOKS) $(ROUTE_HOOKS) $(ECO_HOOKS) $(FINISH_HOOKS)

STAGE_FILES_floorplan    = $(FLOORPLAN_HOOKS)
STAGE_SETTINGS_floorplan = '$(LAYOUT_DONT_USE)' $(LEVEL) $(TOP) $(SMP_PERIOD_PS)
STAGE_RESTART_floorplan  = $(RESULTS_DIR)/1_synth.odb
STAGE_FILES_place        = $(PLACE_HOOKS) scripts/spare_list.tcl
STAGE_RESTART_place      = $(RESULTS_DIR)/3_1_place_gp_skip_io.odb
STAGE_FILES_cts          = $(CTS_HOOKS)
STAGE_SETTINGS_cts       = '$(CTS_SETTINGS)'
STAGE_RESTART_cts        = $(RESULTS_DIR)/4_1_cts.odb
STAGE_FILES_grt          = $(GRT_HOOKS)
STAGE_RESTART_grt        = $(RESULTS_DIR)/5_1_grt.odb
STAGE_FILES_route        = $(ROUTE_HOOKS)
STAGE_RESTART_route      = $(RESULTS_DIR)/5_2_route.odb
STAGE_FILES_finish       = $(FINISH_HOOKS)
STAGE_RESTART_finish     = $(RESULTS_DIR)/6_1_fill.odb
STAGE_FILES_eco          = $(ECO_HOOKS) scripts/views/extract.tcl scripts/spare_list.tcl
STAGE_RESTART_eco        = $(RESULTS_DIR)/6_1_fill.odb

LAYOUT_STAMPS := $(foreach stage,floorplan place cts grt route eco finish,$(STAMP_DIR)/$(stage).sha256)

# Synthesis is done here, so the flow's own step is marked as made. The
# flow's KLayout check is a phony step before the GDS merge, which would
# otherwise merge the GDS again on every call.
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(JDE_ROOT)/flow/config.mk \
    LEVEL=$(LEVEL) \
    JDE_TOP=$(TOP) \
    FLOW_HOME=$(FLOW_HOME) \
    WORK_HOME=$(FLOW_DIR) \
    OPENROAD_EXE=/usr/local/bin/laypnr \
    NUM_CORES=$(THREADS) \
    DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
    CTS_ARGS='$(CTS_SETTINGS)' \
    -o $(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil -o check-klayout \
    $(foreach hook,$(LAYOUT_HOOKS),-o $(JDE_ROOT)/$(hook))

$(RESULTS_DIR)/1_2_yosys.v: $(NETLIST)
	$(copy_if_changed)

$(RESULTS_DIR)/1_2_yosys.sdc: $(JDE_ROOT)/$(FUNC_SDC)
	$(copy_if_changed)

LAYOUT_INPUTS := $(RESULTS_DIR)/1_2_yosys.v $(RESULTS_DIR)/1_2_yosys.sdc $(LAYOUT_STAMPS)

.PHONY: synth floorplan place cts grt route finish gds

synth: $(NETLIST)

floorplan place cts grt route: $(LAYOUT_INPUTS)
	$(ORFS) $@

finish: $(LAYOUT_INPUTS) $(RESULTS_DIR)/6_1_fill.odb
	$(ORFS) $@

# ECO stage (flow/eco.tcl) between detailed routing and the final report.
# Without USE_FILL the flow's density fill step only copies 5_route.odb to
# 6_1_fill.odb, so the ECO writes that file instead, and the flow's final
# report, DEF and GDS take it as it stands. laypnr runs it through ORFS's
# run target, which gives the script the flow's variables and exits with
# its status. Its wires are extracted by OpenROAD with the hand-off views'
# script, which the stamp covers too.
# The empty recipe makes make read the routed database's date again after
# the flow's run; without it the ECO stage compared the date from before
# routing and was skipped.
$(RESULTS_DIR)/5_route.odb: route
	@:

$(RESULTS_DIR)/6_1_fill.odb: $(RESULTS_DIR)/5_route.odb $(STAMP_DIR)/eco.sha256
	rm -f $@
	$(ORFS) run RUN_SCRIPT=$(JDE_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco > /dev/null \
	    || { tail -20 $(LOG_DIR)/5_4_eco.log; exit 1; }
	@test -f $@ || { echo "eco: no $(notdir $@) written, see $(LOG_DIR)/5_4_eco.log"; exit 1; }
	@sed '/^\(PASS\|FAIL\|MISSED,\)/q' $(REPORTS_DIR)/5_4_eco.rpt

gds: finish
	$(ORFS) gds

# DEF of a saved stage, for sign-off and pictures
$(RESULTS_DIR)/2_floorplan.def $(RESULTS_DIR)/3_place.def $(RESULTS_DIR)/4_cts.def $(RESULTS_DIR)/5_1_grt.def: \
        $(RESULTS_DIR)/%.def: $(RESULTS_DIR)/%.odb
	cd $(JDE_ROOT) && JDE_ODB=$< JDE_DEF=$@ laypnr -exit scripts/write_def.tcl > $(LOG_DIR)/$*_def.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/$*_def.log; exit 1; }

# ------------------------------------------------------------------------------
# Placement reports
# ------------------------------------------------------------------------------

# Setup at the slow corner and cells by unit: as placed, before the setup
# repair, and after it
PLACE_REPORT = cd $(JDE_ROOT) && JDE_SDC=$(FUNC_SDC) JDE_ODB=$(RESULTS_DIR)/$(1).odb \
    JDE_REPORTS=$(REPORTS_DIR) JDE_TAG=$(2) FLOW_HOME=$(FLOW_HOME) \
    laypnr -threads $(THREADS) -exit tools/place_report.tcl > $(REPORTS_DIR)/$(2).log 2>&1 \
    || { tail -20 $(REPORTS_DIR)/$(2).log; exit 1; }

.PHONY: place-report flow-check flow-check-faults flow-constraints flow-constraints-faults \
    equivalence clock-check clock-check-faults stage-timing hop-paths slvt-by-unit layout-picture flow-clean

place-report: place
	$(call PLACE_REPORT,3_4_place_resized,placed)
	$(call PLACE_REPORT,3_place,repaired)
	python3 scripts/place_summary.py $(REPORTS_DIR) placed > $(REPORTS_DIR)/placed_summary.txt
	python3 scripts/place_summary.py $(REPORTS_DIR) repaired > $(REPORTS_DIR)/repaired_summary.txt
	@grep -h -A1 "^worst slack" $(REPORTS_DIR)/placed_summary.txt $(REPORTS_DIR)/repaired_summary.txt

# Standard-cell area by unit and by kind at every saved stage, of this build
# or of another one's results (AREA_RESULTS_DIR) and synthesized netlist.
# The stages are read as they stand, so a missing one fails the target
# instead of starting the flow. AREA_BASE_DIR adds the growth against the
# area reports of another build.
AREA_STAGES        := 1_synth 3_place 4_cts 5_1_grt 5_route 6_1_fill 6_final
AREA_RESULTS_DIR   ?= $(RESULTS_DIR)
AREA_REPORTS_DIR   ?= $(REPORTS_DIR)
AREA_SYNTH_NETLIST ?= $(AREA_RESULTS_DIR)/1_2_yosys.v
AREA_BASE_DIR      ?=

.PHONY: area-breakdown

area-breakdown:
	@for stage in $(AREA_STAGES); do \
	    test -f $(abspath $(AREA_RESULTS_DIR))/$$stage.odb \
	        || { echo "area-breakdown: no $$stage.odb in $(abspath $(AREA_RESULTS_DIR))"; exit 1; }; \
	done
	mkdir -p $(AREA_REPORTS_DIR)
	rm -f $(AREA_REPORTS_DIR)/area_*.csv $(AREA_REPORTS_DIR)/area_breakdown.txt
	@for stage in $(AREA_STAGES); do \
	    log=$(abspath $(AREA_REPORTS_DIR))/area_$$stage.log; \
	    cd $(JDE_ROOT) && JDE_ODB=$(abspath $(AREA_RESULTS_DIR))/$$stage.odb \
	        JDE_SYNTH_NETLIST=$(abspath $(AREA_SYNTH_NETLIST)) JDE_OUT=$(abspath $(AREA_REPORTS_DIR))/area_$$stage.csv \
	        laypnr -threads $(THREADS) -exit scripts/area_breakdown.tcl > $$log 2>&1 \
	        || { tail -20 $$log; exit 1; }; \
	    echo "$$stage: $$(grep '^area_breakdown: [0-9]' $$log)"; \
	done
	python3 $(JDE_ROOT)/scripts/area_table.py $(AREA_REPORTS_DIR) $(if $(AREA_BASE_DIR),--against $(AREA_BASE_DIR)) \
	    > $(AREA_REPORTS_DIR)/area_breakdown.txt.partial
	mv $(AREA_REPORTS_DIR)/area_breakdown.txt.partial $(AREA_REPORTS_DIR)/area_breakdown.txt
	@echo "area-breakdown: wrote $(AREA_REPORTS_DIR)/area_breakdown.txt"

# ------------------------------------------------------------------------------
# Checks of the placed design
# ------------------------------------------------------------------------------

# The own checks leave out the spare cells that the placement step lists.
SPARE_LIST := $(RESULTS_DIR)/spare_cells.txt
include $(JDE_ROOT)/tools/spare_faults.mk

FLOORPLAN_CHECK = JDE_ODB=$(RESULTS_DIR)/3_place.odb JDE_LEVEL=$(LEVEL) JDE_TOP=$(TOP) laypnr -exit scripts/check_floorplan.tcl

flow-check: place
	cd $(JDE_ROOT) && JDE_SPARES=$(SPARE_LIST) $(FLOORPLAN_CHECK)

# The floorplan check must fail each rule that a spoiled copy breaks, and a
# spoiled spare list.
flow-check-faults: place
	cd $(JDE_ROOT) && JDE_ODB=$(RESULTS_DIR)/3_place.odb JDE_LEVEL=$(LEVEL) JDE_TOP=$(TOP) JDE_SPARES=$(SPARE_LIST) \
	    laypnr -exit tests/cases/floorplan_faults.tcl
	$(call spare_list_faults,$(RESULTS_DIR)/3_place.odb,$(SPARE_LIST),$(REPORTS_DIR)/floorplan_spares,$(FLOORPLAN_CHECK),FAIL spare_cells)

# Constraints, macros and supplies of the placed design, in each mode
CHECK_FLOW = cd $(JDE_ROOT) && JDE_ODB=$(RESULTS_DIR)/3_place.odb FLOW_HOME=$(FLOW_HOME) JDE_SPARES=$(SPARE_LIST) \
    laypnr -threads $(THREADS) -exit
FLOW_SPARES_CHECK = JDE_SDC=$(FUNC_SDC) JDE_ODB=$(RESULTS_DIR)/3_place.odb FLOW_HOME=$(FLOW_HOME) \
    laypnr -threads $(THREADS) -exit scripts/check_flow.tcl

flow-constraints: place
	@status=0; for sdc in $(FUNC_SDC) $(SHIFT_SDC); do \
	    log=$(REPORTS_DIR)/check_flow_$$(basename $$sdc .sdc).log; \
	    export JDE_SDC=$$sdc; $(CHECK_FLOW) scripts/check_flow.tcl > $$log 2>&1 || status=1; \
	    grep -E "^(PASS|FAIL|[0-9]+ passed)" $$log; \
	    grep -q "^[0-9]* passed, 0 failed" $$log || status=1; \
	done; exit $$status

# The same check must fail each rule on a spoiled design and constraints,
# and a spoiled spare list.
flow-constraints-faults: place
	export JDE_SDC=$(FUNC_SDC); $(CHECK_FLOW) tests/cases/flow_faults.tcl > $(REPORTS_DIR)/flow_faults.log 2>&1; \
	    status=$$?; grep -E "^(PASS|FAIL|flow_faults)" $(REPORTS_DIR)/flow_faults.log; exit $$status
	$(call spare_list_faults,$(RESULTS_DIR)/3_place.odb,$(SPARE_LIST),$(REPORTS_DIR)/flow_spares,$(FLOW_SPARES_CHECK),FAIL spare_cells)

# ------------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL (eqcheck)
# ------------------------------------------------------------------------------

# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the real build folder with its inputs one level down.
# The folder is resolved when the rule runs, once placement has made it.
EQ_DIR = $(or $(realpath $(JDE_ROOT)/build),$(error equivalence: no build folder))/$(LEVEL)/equivalence

equivalence: place
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	cd $(JDE_ROOT) && JDE_ODB=$(RESULTS_DIR)/3_place.odb JDE_NETLIST=$(EQ_DIR)/in/placed.v \
	    laypnr -exit scripts/write_netlist.tcl > $(EQ_DIR)/netlist.log 2>&1 \
	    || { tail -20 $(EQ_DIR)/netlist.log; exit 1; }
	cd $(JDE_ROOT) && gatesyn ref --top $(TOP) -I rtl $(addprefix -D ,$(RTL_DEFINES)) \
	    --lib $(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	    --lib $(PLATFORM)/lib/NLDM/fakeregfile_128x64.lib \
	    -o $(EQ_DIR)/in/reference.v --findings $(EQ_DIR)/findings.txt $(RTL_FILES) \
	    > $(EQ_DIR)/reference.log 2>&1 || { tail -20 $(EQ_DIR)/reference.log; exit 1; }
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	sed -e 's|@PLATFORM@|$(PLATFORM)|g' -e 's|@THREADS@|$(THREADS)|g' -e 's|@TOP@|$(TOP)|g' \
	    tools/equivalence.yaml > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -5 eqcheck.log; \
	    if [ $$status -ne 0 ]; then echo "equivalence: eqcheck exit $$status, which is no pass"; exit 1; fi

# ------------------------------------------------------------------------------
# Clock tree and layout reports
# ------------------------------------------------------------------------------

# Insertion delay and skew of clk_smp at each corner, from the database of
# CLOCK_STAGE
CLOCK_STAGE   ?= 4_cts
CLOCK_RESULTS ?= $(RESULTS_DIR)
CLOCK_REPORTS ?= $(REPORTS_DIR)
CLOCK_CORNERS := SS TT FF
CLOCK_CHECK = cd $(JDE_ROOT) && JDE_ODB=$(CLOCK_RESULTS)/$(CLOCK_STAGE).odb FLOW_HOME=$(FLOW_HOME) \
    JDE_SDC=$(FUNC_SDC) JDE_SPARES=$(CLOCK_RESULTS)/spare_cells.txt laypnr -threads $(THREADS) -exit

clock-check: $(CLOCK_RESULTS)/$(CLOCK_STAGE).odb
	@status=0; for corner in $(CLOCK_CORNERS); do \
	    log=$(CLOCK_REPORTS)/check_clock_$(CLOCK_STAGE)_$$corner.log; \
	    export JDE_CORNER=$$corner; $(CLOCK_CHECK) scripts/check_clock.tcl > $$log 2>&1 || status=1; \
	    grep -E "^(PASS|FAIL|wires|[0-9]+ passed)" $$log; \
	    grep -q "^[0-9]* passed, 0 failed" $$log || status=1; \
	done; exit $$status

CLOCK_SPARES_CHECK = JDE_CORNER=SS JDE_ODB=$(RESULTS_DIR)/4_cts.odb FLOW_HOME=$(FLOW_HOME) JDE_SDC=$(FUNC_SDC) \
    laypnr -threads $(THREADS) -exit scripts/check_clock.tcl

# The clock check must fail each rule on a spoiled tree, and a spoiled spare
# list. It spoils the tree before routing, since moved cells leave opens that
# extraction refuses.
clock-check-faults: $(RESULTS_DIR)/4_cts.odb
	export JDE_CORNER=SS; cd $(JDE_ROOT) && JDE_ODB=$(RESULTS_DIR)/4_cts.odb FLOW_HOME=$(FLOW_HOME) \
	    JDE_SDC=$(FUNC_SDC) JDE_SPARES=$(SPARE_LIST) laypnr -threads $(THREADS) -exit tests/cases/clock_faults.tcl \
	    > $(REPORTS_DIR)/clock_faults.log 2>&1; \
	    status=$$?; grep -E "^(PASS|FAIL|clock_faults)" $(REPORTS_DIR)/clock_faults.log; exit $$status
	$(call spare_list_faults,$(RESULTS_DIR)/4_cts.odb,$(SPARE_LIST),$(REPORTS_DIR)/clock_spares,$(CLOCK_SPARES_CHECK),FAIL spare_cells)

# Setup and hold of a saved stage at the slow and fast corners, with the
# sign-off constraints of the functional mode (TIMING_STAGE)
TIMING_STAGE ?= 5_1_grt

stage-timing: $(RESULTS_DIR)/$(TIMING_STAGE).odb
	@for corner in SS FF; do \
	    log=$(REPORTS_DIR)/timing_$(TIMING_STAGE)_$$corner.log; \
	    export JDE_CORNER=$$corner; cd $(JDE_ROOT) && JDE_ODB=$(RESULTS_DIR)/$(TIMING_STAGE).odb \
	        FLOW_HOME=$(FLOW_HOME) JDE_SDC=$(FUNC_SDC) laypnr -threads $(THREADS) -exit \
	        scripts/stage_timing.tcl > $$log 2>&1 \
	        || { tail -20 $$log; exit 1; }; \
	    echo "$(TIMING_STAGE) $$corner: $$(grep -E '^(worst slack|tns)' $$log | tr '\n' ' ')"; \
	done

# Setup slack of each lane's record hop from its TIE unit to its banks, and
# of m_axis_tready, at the slow corner on a saved stage (TIMING_STAGE)
hop-paths: $(RESULTS_DIR)/$(TIMING_STAGE).odb
	cd $(JDE_ROOT) && JDE_CORNER=SS JDE_ODB=$< FLOW_HOME=$(FLOW_HOME) JDE_SDC=$(FUNC_SDC) \
	    laypnr -threads $(THREADS) -exit scripts/hop_paths.tcl > $(REPORTS_DIR)/hop_paths_$(TIMING_STAGE).log 2>&1 \
	    || { tail -20 $(REPORTS_DIR)/hop_paths_$(TIMING_STAGE).log; exit 1; }
	@sed -n '/^corner/,$$p' $(REPORTS_DIR)/hop_paths_$(TIMING_STAGE).log

# SLVT cells of a saved stage (TIMING_STAGE) by unit and origin, with the
# worst endpoints of the paths through them, at the slow corner
slvt-by-unit: $(RESULTS_DIR)/$(TIMING_STAGE).odb
	cd $(JDE_ROOT) && JDE_CORNER=SS JDE_ODB=$< FLOW_HOME=$(FLOW_HOME) JDE_SDC=$(FUNC_SDC) \
	    JDE_SYNTH_NETLIST=$(RESULTS_DIR)/1_2_yosys.v JDE_OUT=$(REPORTS_DIR)/slvt_by_unit_$(TIMING_STAGE).tsv \
	    laypnr -threads $(THREADS) -exit scripts/slvt_by_unit.tcl > $(REPORTS_DIR)/slvt_by_unit_$(TIMING_STAGE).log 2>&1 \
	    || { tail -20 $(REPORTS_DIR)/slvt_by_unit_$(TIMING_STAGE).log; exit 1; }
	@grep '^slvt_by_unit: ' $(REPORTS_DIR)/slvt_by_unit_$(TIMING_STAGE).log
	@column -t -s '	' $(REPORTS_DIR)/slvt_by_unit_$(TIMING_STAGE).tsv | cut -c1-160

# Pictures of a saved stage (PICTURE_STAGE), in full and as a small copy,
# made by OpenROAD off screen from the stage's DEF
PICTURE_STAGE ?= 6_final
LAYOUT_PICTURE = cd $(JDE_ROOT) && QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) JDE_DEF=$< \
    JDE_IMAGE=$(1) JDE_RESOLUTION=$(2) openroad -no_init -exit scripts/layout_picture.tcl \
    > $(LOG_DIR)/layout_picture.log 2>&1 || { tail -20 $(LOG_DIR)/layout_picture.log; exit 1; }

layout-picture: $(RESULTS_DIR)/$(PICTURE_STAGE).def
	$(call LAYOUT_PICTURE,$(REPORTS_DIR)/layout_$(PICTURE_STAGE).png,0.1)
	$(call LAYOUT_PICTURE,$(REPORTS_DIR)/layout_$(PICTURE_STAGE)_small.png,0.4)

flow-clean:
	rm -rf $(FLOW_DIR)

# Hand-off views of the routed layout
VIEWS_RESULTS := $(RESULTS_DIR)
include $(JDE_ROOT)/tools/views.mk

# ------------------------------------------------------------------------------
# Metal-only ECO of a routed release
# ------------------------------------------------------------------------------

# A change made once the base layers are fixed starts from the routed layout
# of a release, which make rebuilds and holds to the checksums of the file
# that ECO_START_SUM names (sha256sum's format, with a line for 6_final.def).
# Its RTL and bench changes are the patches of eco/, applied to a copy. Its
# layout change is the list of functions that ECO_CHANGE names, wired from
# the spare cells of that layout. No start and no change is recorded for the
# layouts of release 2.2 yet, and the rules stop until both are named.
ECO_START_SUM ?=
ECO_CHANGE    ?=

define eco_named
	@test -n "$(ECO_START_SUM)" && test -f "$(ECO_START_SUM)" \
	    || { echo "eco: ECO_START_SUM names no checksum file of the start layout"; exit 1; }
	@test -n "$(ECO_CHANGE)" && test -f "$(ECO_CHANGE)" \
	    || { echo "eco: ECO_CHANGE names no file of the change"; exit 1; }
endef

# The RTL and bench of a change are the level's sources with the patches of
# eco/, applied to a copy. Synthesis of that copy is the reference of the
# equivalence check.
ECO_BUILD      := $(LEVEL_DIR)/eco
ECO_SOURCES    := $(ECO_BUILD)/src
ECO_SYNTH_DIR  := $(ECO_BUILD)/synth
ECO_PATCHES    := $(sort $(wildcard $(JDE_ROOT)/eco/*.patch))
ECO_RTL_FILES   = $(if $(wildcard $(ECO_BUILD)/design.json),\
    $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_BUILD)/design.json))

ECO_ORFS := $(subst DESIGN_CONFIG=$(JDE_ROOT)/flow/config.mk,DESIGN_CONFIG=$(JDE_ROOT)/flow/eco_config.mk,$(ORFS)) \
    -o $(ECO_RESULTS)/5_route.odb -o $(ECO_RESULTS)/5_route.sdc \
    -o $(JDE_ROOT)/flow/eco_config.mk -o $(JDE_ROOT)/flow/eco_spares.tcl

.PHONY: eco-sources eco-synth eco-patch eco-finish

# Sources of the change: the patches applied to a copy of rtl/, tb/, model/
# and the design description. The copy also links the project's other
# folders, so that the own checks run on it as they run on the project.
# Sign-off reads a second design description whose paths name the copy.
ECO_LINKED := checks constraints doc flow runs scripts signoff tests tools views

eco-sources: $(ECO_SOURCES)/design.json

$(ECO_SOURCES)/design.json: $(JDE_ROOT)/$(DESIGN_JSON) $(ECO_PATCHES) $(JDE_ROOT)/scripts/eco_design.py \
        $(wildcard $(JDE_ROOT)/rtl/*.v $(JDE_ROOT)/rtl/*.vh $(JDE_ROOT)/tb/* $(JDE_ROOT)/model/*)
	rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)/$(dir $(DESIGN_JSON))
	cd $(JDE_ROOT) && cp -r rtl tb model $(ECO_SOURCES)/ && cp $(DESIGN_JSON) $(ECO_SOURCES)/$(DESIGN_JSON)
	@for patch in $(ECO_PATCHES); do \
	    echo "eco: applying $$(basename $$patch)"; \
	    patch -s -p1 -d $(ECO_SOURCES) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	for folder in $(ECO_LINKED); do ln -s $(JDE_ROOT)/$$folder $(ECO_SOURCES)/$$folder; done
	ln -s "$$(cd $(JDE_ROOT)/build && pwd -P)" $(ECO_SOURCES)/build
	cd $(JDE_ROOT) && python3 scripts/eco_design.py $(ECO_SOURCES)/$(DESIGN_JSON) build/$(LEVEL)/eco/src $(ECO_BUILD)/design.json
	test $(DESIGN_JSON) = design.json || cp $(ECO_BUILD)/design.json $(ECO_SOURCES)/design.json

STAGE_FILES_eco_synth    = $(ECO_RTL_FILES) tools/synth.tcl $(FUNC_SDC)
STAGE_SETTINGS_eco_synth = $(LEVEL) $(TOP) $(RTL_DEFINES) $(SMP_PERIOD_PS)
STAGE_RESTART_eco_synth  = $(ECO_SYNTH_DIR)/$(TOP).v

eco-synth: $(ECO_SYNTH_DIR)/$(TOP).v

# The copy's own rtl/ holds the included body.
$(ECO_SYNTH_DIR)/$(TOP).v: $(ECO_SOURCES)/design.json $(STAMP_DIR)/eco_synth.sha256
	mkdir -p $(ECO_SYNTH_DIR)
	cd $(JDE_ROOT) && JDE_ROOT=$(ECO_SOURCES) JDE_TOP=$(TOP) FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) \
	    gatesyn tools/synth.tcl $(ECO_SYNTH_DIR) $(ECO_RTL_FILES) > $(ECO_SYNTH_DIR)/gatesyn.log 2>&1 \
	    || { tail -40 $(ECO_SYNTH_DIR)/gatesyn.log; exit 1; }

# The change on the spare cells, as a layout script
ECO_LEFS := $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $(PLATFORM)/lef/fakeregfile_128x64.lef
ECO_LIBS := $(foreach vt,LVT SLVT,$(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(foreach group,SIMPLE AO OA,$(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz))

$(ECO_RESULTS)/eco_patch.tcl: $(ECO_CHANGE) $(JDE_ROOT)/scripts/eco_spares.py $(JDE_ROOT)/scripts/eco_netlist.py | finish
	$(eco_named)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	cd $(JDE_ROOT) && python3 scripts/eco_spares.py $(ECO_CHANGE) \
	    $(RESULTS_DIR)/6_final.v $(RESULTS_DIR)/6_final.def $(SPARE_LIST) \
	    $(foreach lef,$(ECO_LEFS),--lef $(lef)) $(foreach lib,$(ECO_LIBS),--liberty $(lib)) \
	    --patch $@.partial --report $(ECO_REPORTS)/eco_spares.rpt > /dev/null
	mv $@.partial $@

# The patch on the routed start layout, its changed nets routed again
eco-patch: $(ECO_RESULTS)/5_route.odb

$(ECO_RESULTS)/5_route.odb: $(ECO_RESULTS)/eco_patch.tcl $(ECO_START_SUM) \
        $(JDE_ROOT)/flow/eco_spares.tcl $(JDE_ROOT)/flow/eco_config.mk $(JDE_ROOT)/scripts/spare_list.tcl
	$(eco_named)
	rm -f $@ $(ECO_RESULTS)/6_1_fill.odb
	cp $(RESULTS_DIR)/6_final.odb $(ECO_RESULTS)/5_0_start.odb
	cp $(RESULTS_DIR)/6_final.sdc $(ECO_RESULTS)/5_0_start.sdc
	cp $(RESULTS_DIR)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS) run RUN_SCRIPT=$(JDE_ROOT)/flow/eco_spares.tcl RUN_LOG_NAME_STEM=5_0_eco_patch \
	    ECO_START_DEF=$(RESULTS_DIR)/6_final.def \
	    ECO_START_SUM=$(abspath $(ECO_START_SUM)) ECO_START_SPARES=$(SPARE_LIST) \
	    ECO_PATCH=$(ECO_RESULTS)/eco_patch.tcl > /dev/null \
	    || { tail -20 $(ECO_LOGS)/5_0_eco_patch.log; exit 1; }
	@test -f $@ || { echo "eco: no $(notdir $@) written, see $(ECO_LOGS)/5_0_eco_patch.log"; exit 1; }
	@sed -n '1,8p' $(ECO_REPORTS)/5_0_eco_patch.rpt

# The ECO stage must fail a patch that leaves a used spare's input on its tie
# net, a patch that moves a cell, and a start whose DEF differs from the
# recorded one. Each runs in a variant of its own, ecofault.
ECO_FAULT_RESULTS := $(FLOW_DIR)/results/asap7/$(LEVEL)/ecofault
ECO_FAULT_RUN = cp $(RESULTS_DIR)/6_final.odb $(ECO_FAULT_RESULTS)/5_0_start.odb; \
    cp $(RESULTS_DIR)/6_final.sdc $(ECO_FAULT_RESULTS)/5_0_start.sdc; \
    $(ECO_ORFS) run FLOW_VARIANT=ecofault RUN_SCRIPT=$(JDE_ROOT)/flow/eco_spares.tcl RUN_LOG_NAME_STEM=5_0_eco_$(1) \
    ECO_START_DEF=$(RESULTS_DIR)/6_final.def ECO_START_SUM=$(2) ECO_START_SPARES=$(SPARE_LIST) \
    ECO_PATCH=$(3) > $(ECO_FAULT_RESULTS)/$(1).log 2>&1; \
    if grep -q '$(4)' $(ECO_FAULT_RESULTS)/$(1).log; then echo "eco-patch-faults: $(1) failed, as it must"; \
    else echo "eco-patch-faults: FAIL $(1) was not refused"; exit 1; fi

.PHONY: eco-patch-faults

eco-patch-faults: $(ECO_RESULTS)/eco_patch.tcl
	$(eco_named)
	rm -rf $(ECO_FAULT_RESULTS) && mkdir -p $(ECO_FAULT_RESULTS)
	awk '/eco_connect .* A1 / && !done { done = 1; next } { print }' $< > $(ECO_FAULT_RESULTS)/tied.tcl
	{ cat $<; echo 'set moved [eco_find_inst spare_1_2]; $$moved setLocation {*}[$$moved getLocation]; $$moved setOrient MX'; } \
	    > $(ECO_FAULT_RESULTS)/moved.tcl
	sed 's/^[0-9a-f]\{64\}  6_final.def/0000000000000000000000000000000000000000000000000000000000000000  6_final.def/' \
	    $(ECO_START_SUM) > $(ECO_FAULT_RESULTS)/start.sha256
	$(call ECO_FAULT_RUN,tied,$(abspath $(ECO_START_SUM)),$(ECO_FAULT_RESULTS)/tied.tcl,is still tied or open)
	$(call ECO_FAULT_RUN,moved,$(abspath $(ECO_START_SUM)),$(ECO_FAULT_RESULTS)/moved.tcl,the change altered the cell)
	$(call ECO_FAULT_RUN,start,$(ECO_FAULT_RESULTS)/start.sha256,$<,the release recorded)

# No repair follows: a metal-only change adds no cell, so the routed patch
# goes to the final report as it stands.
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/5_route.odb
	cp $< $@
	cp $(ECO_RESULTS)/5_route.sdc $(ECO_RESULTS)/6_1_fill.sdc

eco-finish: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) finish

# The change's area with its used spares and new nets highlighted, which
# needs the GUI build of OpenROAD, off screen
eco-picture: $(ECO_RESULTS)/6_final.def
	mkdir -p $(ECO_LOGS)
	cd $(JDE_ROOT) && QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) JDE_DEF=$< \
	    JDE_SPARES_BEFORE=$(SPARE_LIST) JDE_SPARES_AFTER=$(ECO_RESULTS)/spare_cells.txt \
	    JDE_IMAGE=$(ECO_REPORTS)/eco_change.png JDE_RESOLUTION=0.03 \
	    openroad -no_init -gui scripts/eco_picture.tcl > $(ECO_LOGS)/eco_picture.log 2>&1 \
	    || { tail -20 $(ECO_LOGS)/eco_picture.log; exit 1; }
