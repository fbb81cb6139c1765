# ==============================================================================
# checks.mk : laypnr and Poppy runs of the project's own checks
# ==============================================================================

JDE_ROOT      ?= $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST))/..)))
FLOW_HOME     ?= /opt/orfs/flow
PLATFORM      ?= $(FLOW_HOME)/platforms/asap7
CHECK_STAGE   ?= 3_place
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 3600
CHECK_SEED    ?= 1

LAYPNR_CHECK = timeout $(CHECK_TIMEOUT) laypnr -threads $(CHECK_THREADS) -exit
POPPY_CHECK  = timeout $(CHECK_TIMEOUT) poppy sim --threads $(CHECK_THREADS) --seed $(CHECK_SEED)

# Every run takes the level's own clk_smp period: the benches as +period_ns,
# the functional constraints in picoseconds.
CHECK_PERIOD_PS = $(shell awk 'BEGIN { printf "%g", $(CHECK_PERIOD) * 1000 }')

# Defines and include folders of the level's RTL and benches, for Poppy and
# Verilator alike
RTL_OPTIONS   = $(addprefix -I,$(CHECK_INC)) $(addprefix -D,$(CHECK_BENCH_DEFINES))
BENCH_OPTIONS = $(addprefix -I,$(sort $(CHECK_BENCH_INC) tb)) $(addprefix -D,$(CHECK_BENCH_DEFINES))

# The checks leave out the spare cells that the placement step lists. The
# scan check also takes a list of functional flops left off the chains, or
# none, which every layout of the main flow has.
SPARE_LIST     ?= $(RESULTS_DIR)/spare_cells.txt
UNSCANNED_LIST ?= none
include $(JDE_ROOT)/tools/spare_faults.mk

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Cell models need only the functions, which every corner shares; power is
# taken at the typical corner (1: corner).
LIB_DIR     := $(PLATFORM)/lib/NLDM
LIB_FILES    = $(foreach vt,LVT SLVT,$(addprefix $(LIB_DIR)/asap7sc7p5t_,SEQ_$(vt)_$(1)_nldm_220123.lib \
    INVBUF_$(vt)_$(1)_nldm_220122.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    AO_$(vt)_$(1)_nldm_211120.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz))
MODEL_LIBS  := $(call LIB_FILES,SS)
POWER_LIBS  := $(call LIB_FILES,TT) $(LIB_DIR)/fakeregfile_128x64.lib
LAYOUT_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM)/lef/fakeregfile_128x64.lef
BANK_MODEL  := model/fakeregfile_128x64.v

# ------------------------------------------------------------------------------
# Netlists of layout stages
# ------------------------------------------------------------------------------

# The checks read the layout results as they stand and never start the
# flow; a missing database fails them.
$(CHECKS_DIR)/netlist/%.v: $(RESULTS_DIR)/%.odb
	@mkdir -p $(@D)
	cd $(JDE_ROOT) && JDE_ODB=$< JDE_NETLIST=$@ $(LAYPNR_CHECK) checks/write_netlist.tcl > $(@D)/$*.log 2>&1 \
	    || { tail -20 $(@D)/$*.log; rm -f $@; exit 1; }

# Shows a check's own lines and passes on exit status 0 with a PASS line
# (1: check name, 2: log).
define check_verdict
status=$$?; grep '$(1):' $(2) || tail -20 $(2); \
    [ $$status -ne 124 ] || echo "$(1): FAIL time-out after $(CHECK_TIMEOUT) s"; \
    [ $$status -eq 0 ] && grep -q '^$(1): PASS' $(2)
endef

# Passes when the check failed on a spoiled input and said why
# (1: check name, 2: log, 3: line that must be there).
define check_failed
grep '$(1):' $(2) || tail -20 $(2); \
    grep -q '^$(1): FAIL' $(2) && grep -q '$(3)' $(2)
endef

# ------------------------------------------------------------------------------
# Testbench under the second simulator
# ------------------------------------------------------------------------------

# Every run of the design description, seed 1, under Poppy, which follows
# the standard where sign-off's simulator is lenient. A run passes on a last
# line of BENCH PASS with no BENCH FAIL, since the bench reports its failures
# by printing them and Poppy then still exits 0.
BENCH_MODELS  = model/fakeregfile_128x64.v tb/jde_tb_icg.v

.PHONY: check-bench-second

check-bench-second: check-design
	@mkdir -p $(CHECKS_DIR)/bench_second
	@status=0; for test in $(CHECK_BENCH_TESTS); do \
	    log=$(CHECKS_DIR)/bench_second/$$test.log; \
	    cd $(JDE_ROOT) && timeout $(CHECK_TIMEOUT) poppy sim --threads 1 --seed $(CHECK_SEED) --top jde_tb \
	        --timescale 1ns/1ps $(BENCH_OPTIONS) $(CHECK_RTL) $(CHECK_BENCH_FILES) $(BENCH_MODELS) \
	        +test=$$test +period_ns=$(CHECK_PERIOD) > $$log 2>&1; \
	    if [ "$$(tail -1 $$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	        echo "bench_second: $$test passes"; \
	    else echo "bench_second: FAIL $$test: $$(grep -m1 'BENCH FAIL' $$log || tail -1 $$log)"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "bench_second: PASS $(words $(CHECK_BENCH_TESTS)) runs of $(CHECK_TOP)"; fi; \
	    exit $$status

.PHONY: check-clock-gating check-clock-gating-synth check-clock-gating-faults \
    check-scan check-scan-faults check-reset-x check-reset-x-netlist check-reset-x-faults \
    check-power-activity check-power check-power-faults check-power-load-faults check-power-workload-faults

# ------------------------------------------------------------------------------
# Clock-gated flop share
# ------------------------------------------------------------------------------

GATING_LOG = $(CHECKS_DIR)/clock_gating_$(1).log

# Shows the share and the ungated flops by unit; the log also lists them by
# name (1: log).
define gating_verdict
status=$$?; grep -e 'clock_gating:' -e '^  [^ ]' $(1) || tail -20 $(1); \
    [ $$status -ne 124 ] || echo "clock_gating: FAIL time-out after $(CHECK_TIMEOUT) s"; \
    [ $$status -eq 0 ] && grep -q '^clock_gating: PASS' $(1)
endef

GATING_CHECK = JDE_ODB=$(RESULTS_DIR)/$(CHECK_STAGE).odb $(LAYPNR_CHECK) checks/clock_gating.tcl

check-clock-gating: check-design
	@mkdir -p $(CHECKS_DIR)
	cd $(JDE_ROOT) && JDE_SPARES=$(SPARE_LIST) $(GATING_CHECK) > $(call GATING_LOG,$(CHECK_STAGE)) 2>&1; \
	    $(call gating_verdict,$(call GATING_LOG,$(CHECK_STAGE)))

# Synthesis places no spare cells.
check-clock-gating-synth: check-design
	@mkdir -p $(CHECKS_DIR)
	cd $(JDE_ROOT) && JDE_NETLIST=$(SYNTH_DIR)/$(TOP).v JDE_TOP=$(CHECK_TOP) JDE_LEFS="$(LAYOUT_LEFS)" JDE_SPARES=none \
	    $(LAYPNR_CHECK) checks/clock_gating.tcl > $(call GATING_LOG,synth) 2>&1; \
	    $(call gating_verdict,$(call GATING_LOG,synth))

# Lane gates tied always on must fail the check, and so must a spoiled spare
# list.
check-clock-gating-faults: check-design
	@mkdir -p $(CHECKS_DIR)
	cd $(JDE_ROOT) && JDE_ODB=$(RESULTS_DIR)/$(CHECK_STAGE).odb JDE_SPARES=$(SPARE_LIST) $(LAYPNR_CHECK) \
	    tests/cases/clock_gating_faults.tcl > $(call GATING_LOG,faults) 2>&1; \
	    status=$$?; grep '^clock_gating' $(call GATING_LOG,faults) || tail -20 $(call GATING_LOG,faults); \
	    exit $$status
	$(call spare_list_faults,$(RESULTS_DIR)/$(CHECK_STAGE).odb,$(SPARE_LIST),$(CHECKS_DIR)/clock_gating_spares,$(GATING_CHECK),clock_gating: FAIL)

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

SCAN_DIR     = $(CHECKS_DIR)/scan_$(CHECK_STAGE)
SCAN_NETLIST = $(CHECKS_DIR)/netlist/$(CHECK_STAGE).v

# Bench arguments of a netlist (1: netlist, 2: arguments file), written only
# when every flop without scan is a listed spare or a listed unscanned flop
# and every listed cell a spare, and cell models (1: netlist, 2: models)
SCAN_ARGUMENTS = python3 checks/scan_shift.py $(1) $(2) $(addprefix --lef ,$(LAYOUT_LEFS))
SCAN_MODELS    = python3 checks/liberty_models.py --source $(1) --output $(2) $(MODEL_LIBS)

define scan_setup
@mkdir -p $(SCAN_DIR)
cd $(JDE_ROOT) && JDE_SPARES=$(SPARE_LIST) JDE_UNSCANNED=$(UNSCANNED_LIST) \
    $(call SCAN_ARGUMENTS,$(SCAN_NETLIST),$(SCAN_DIR)/bench.args)
cd $(JDE_ROOT) && $(call SCAN_MODELS,$(SCAN_NETLIST),$(SCAN_DIR)/cells.v)
endef

# Shift run (1: arguments, 2: cell models, 3: netlist, 4: log)
SCAN_SIM = cd $(JDE_ROOT) && $(POPPY_CHECK) -f $(1) $(RTL_OPTIONS) $(2) $(BANK_MODEL) \
    $(3) checks/scan_shift_tb.sv --top scan_shift_tb -nospecify > $(4) 2>&1

check-scan: check-design $(SCAN_NETLIST)
	$(scan_setup)
	$(call SCAN_SIM,$(SCAN_DIR)/bench.args,$(SCAN_DIR)/cells.v,$(SCAN_NETLIST),$(SCAN_DIR)/shift.log); \
	    $(call check_verdict,scan_shift,$(SCAN_DIR)/shift.log)

# A copy of the netlist with one chain link cut must fail, and so must a
# spoiled spare list, a spare flop taken off the list, and a functional flop
# taken off its chain with no list of unscanned flops. That flop listed with
# a reason must pass, with the chains one flop shorter.
SCAN_UNCHAINED    = $(SCAN_DIR)/unchained
SCAN_SPARES_CHECK = JDE_UNSCANNED=$(UNSCANNED_LIST) $(call SCAN_ARGUMENTS,$(SCAN_NETLIST),$(SCAN_DIR)/spares.args)

check-scan-faults: check-design $(SCAN_NETLIST)
	$(scan_setup)
	cd $(JDE_ROOT) && python3 tests/cases/scan_shift_cut.py $(SCAN_NETLIST) $(SCAN_DIR)/cut.v
	$(call SCAN_SIM,$(SCAN_DIR)/bench.args,$(SCAN_DIR)/cells.v,$(SCAN_DIR)/cut.v,$(SCAN_DIR)/cut.log); \
	    $(call check_failed,scan_shift,$(SCAN_DIR)/cut.log,^scan_shift: chain .* gives no known output) \
	    && echo "scan_shift: the check failed the cut chain, as it must"
	$(call spare_list_faults,$(RESULTS_DIR)/$(CHECK_STAGE).odb,$(SPARE_LIST),$(SCAN_DIR)/spares,$(SCAN_SPARES_CHECK),scan_shift: FAIL)
	awk 'NR == 1 || $$4 !~ /^DFF/ || taken++' $(SPARE_LIST) > $(SCAN_DIR)/unlisted_spares.txt
	cd $(JDE_ROOT) && JDE_SPARES=$(SCAN_DIR)/unlisted_spares.txt JDE_UNSCANNED=none \
	    $(call SCAN_ARGUMENTS,$(SCAN_NETLIST),$(SCAN_DIR)/unlisted.args) > $(SCAN_DIR)/unlisted.log 2>&1; \
	    $(call check_failed,scan_shift,$(SCAN_DIR)/unlisted.log,listed neither as a spare nor as an unscanned flop) \
	    && echo "scan_shift: the check failed a spare flop on neither list, as it must"
	cd $(JDE_ROOT) && python3 tests/cases/scan_shift_unchained.py $(SCAN_NETLIST) $(SCAN_UNCHAINED).v \
	    $(SCAN_UNCHAINED)_list.txt
	cd $(JDE_ROOT) && JDE_SPARES=$(SPARE_LIST) JDE_UNSCANNED=none \
	    $(call SCAN_ARGUMENTS,$(SCAN_UNCHAINED).v,$(SCAN_UNCHAINED)_none.args) > $(SCAN_UNCHAINED)_none.log 2>&1; \
	    flop=$$(tail -n 1 $(SCAN_UNCHAINED)_list.txt | cut -d ' ' -f 1); \
	    $(call check_failed,scan_shift,$(SCAN_UNCHAINED)_none.log,listed neither as a spare nor as an unscanned flop) \
	    && grep 'listed neither' $(SCAN_UNCHAINED)_none.log | grep -qF -- "$$flop" \
	    && echo "scan_shift: the check failed functional flop $$flop on no chain and no list, as it must"
	cd $(JDE_ROOT) && JDE_SPARES=$(SPARE_LIST) JDE_UNSCANNED=$(SCAN_UNCHAINED)_list.txt \
	    $(call SCAN_ARGUMENTS,$(SCAN_UNCHAINED).v,$(SCAN_UNCHAINED).args) > $(SCAN_UNCHAINED)_args.log 2>&1 \
	    || { cat $(SCAN_UNCHAINED)_args.log; exit 1; }
	cd $(JDE_ROOT) && $(call SCAN_MODELS,$(SCAN_UNCHAINED).v,$(SCAN_UNCHAINED)_cells.v)
	$(call SCAN_SIM,$(SCAN_UNCHAINED).args,$(SCAN_UNCHAINED)_cells.v,$(SCAN_UNCHAINED).v,$(SCAN_UNCHAINED).log); \
	    $(call check_verdict,scan_shift,$(SCAN_UNCHAINED).log) \
	    && grep -q '^scan_shift: functional flop .* is on no chain, as listed' $(SCAN_UNCHAINED)_args.log \
	    && echo "scan_shift: the check passed the listed unscanned flop, as it must"

# ------------------------------------------------------------------------------
# Outputs after reset, four-state
# ------------------------------------------------------------------------------

RESET_DIR      = $(CHECKS_DIR)/reset
RESET_NETLIST ?= $(SYNTH_DIR)/$(TOP).v

RESET_SIM = cd $(JDE_ROOT) && $(POPPY_CHECK) $(RTL_OPTIONS) $(1) checks/reset_x_tb.sv --top reset_x_tb \
    +period_ns=$(CHECK_PERIOD) > $(2) 2>&1

check-reset-x: check-design
	@mkdir -p $(RESET_DIR)
	cd $(JDE_ROOT) && python3 checks/liberty_models.py $(addprefix --source ,$(CHECK_RTL)) \
	    --output $(RESET_DIR)/rtl_cells.v $(MODEL_LIBS)
	$(call RESET_SIM,$(RESET_DIR)/rtl_cells.v $(BANK_MODEL) $(CHECK_RTL),$(RESET_DIR)/rtl.log); \
	    $(call check_verdict,reset_x,$(RESET_DIR)/rtl.log)

check-reset-x-netlist: check-design
	@mkdir -p $(RESET_DIR)
	cd $(JDE_ROOT) && python3 checks/liberty_models.py --source $(RESET_NETLIST) \
	    --output $(RESET_DIR)/netlist_cells.v $(MODEL_LIBS)
	$(call RESET_SIM,-nospecify $(RESET_DIR)/netlist_cells.v $(BANK_MODEL) $(RESET_NETLIST), \
	    $(RESET_DIR)/netlist.log); \
	    $(call check_verdict,reset_x,$(RESET_DIR)/netlist.log)

# A stream whose tlast register misses its reset must fail on m_axis_tlast.
check-reset-x-faults: check-design
	@mkdir -p $(RESET_DIR)/faults
	cd $(JDE_ROOT) && python3 checks/liberty_models.py $(addprefix --source ,$(CHECK_RTL)) \
	    --output $(RESET_DIR)/faults/rtl_cells.v $(MODEL_LIBS)
	cd $(JDE_ROOT) && python3 tests/cases/reset_x_unreset.py rtl/jde_stream.v $(RESET_DIR)/faults/jde_stream.v
	$(call RESET_SIM,$(RESET_DIR)/faults/rtl_cells.v $(BANK_MODEL) $(filter-out rtl/jde_stream.v,$(CHECK_RTL)) \
	    $(RESET_DIR)/faults/jde_stream.v,$(RESET_DIR)/faults.log); \
	    $(call check_failed,reset_x,$(RESET_DIR)/faults.log,^reset_x: m_axis_tlast has) \
	    && echo "reset_x: the check failed the unreset tlast register, as it must"

# ------------------------------------------------------------------------------
# Power ratios
# ------------------------------------------------------------------------------

POWER_DIR               = $(CHECKS_DIR)/power
POWER_ODB              ?= $(RESULTS_DIR)/6_final.odb
# The hand-off views' TT parasitics, extracted by OpenROAD as sign-off does;
# laypnr's own extraction (6_final.spef) gives about 9% more capacitance.
POWER_SPEF             ?= $(JDE_ROOT)/build/views/$(LEVEL)/$(LEVEL)_TT.spef
POWER_SCOPE            ?= jde_tb/dut
POWER_ACTIVITY_IDLE    ?= $(POWER_DIR)/idle.saif
POWER_ACTIVITY_QUARTER ?= $(POWER_DIR)/quarter.saif
POWER_ACTIVITY_FULL    ?= $(POWER_DIR)/full.saif
POWER_RATES            ?= $(POWER_DIR)/phases.txt

# Phases on pseudo-random data, and the workloads that the check judges
POWER_RANDOM_PHASES := random_full random_quarter random_pam4_full random_pam4_quarter random_idle
POWER_WORKLOADS     ?= pattern random random_pam4
POWER_RANDOM_ENV     = $(foreach phase,$(POWER_RANDOM_PHASES),\
    JDE_ACTIVITY_$(shell echo $(phase) | tr a-z A-Z)=$(POWER_DIR)/$(phase).saif)

POWER_ENV = JDE_LIBS="$(POWER_LIBS)" JDE_SDC=$(CHECK_SDC) JDE_SMP_PERIOD_PS=$(CHECK_PERIOD_PS) JDE_TOP=$(CHECK_TOP) \
    PLATFORM_DIR=$(PLATFORM)

# The bench's power run on the netlist of POWER_ODB under Verilator, from a
# random two-state start; its FIGURE lines give the phases. Verilator's SAIF
# counts from time 0, so each phase is the difference of the dumps that end
# at its start and at its end.
POWER_SIM_DIR  = $(POWER_DIR)/sim
POWER_NETLIST ?= $(CHECKS_DIR)/netlist/$(basename $(notdir $(POWER_ODB))).v
POWER_TB       = $(CHECK_BENCH_FILES) checks/power_dump.sv
# Latest dumps first, so that the parallel runs end together
POWER_EDGES   := $(foreach phase,random_idle random_pam4_quarter random_pam4_full random_quarter random_full \
    idle quarter full,$(phase)_end $(phase)_start)
POWER_VERILATE = timeout $(CHECK_TIMEOUT) verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --trace-saif --trace-underscore \
    --x-initial unique --x-assign unique --cc --main --exe --prefix Vpower --top-module jde_tb -o power_sim \
    --output-groups $(CHECK_THREADS) --output-split-cfuncs 1000 $(BENCH_OPTIONS) --Mdir $(POWER_SIM_DIR)/obj
POWER_RUN      = timeout $(CHECK_TIMEOUT) $(POWER_SIM_DIR)/obj/power_sim +verilator+rand+reset+2 \
    +verilator+seed+$(CHECK_SEED) +test=power +period_ns=$(CHECK_PERIOD)

# Edge rate of each phase from the run's figures and stream records
# (1: run log, 2: output, 3: clk_smp period in ns, the level's if not
# given). POWER_FULL_RATES may set a workload's full load in edges a cycle in
# place of its default (random_pam4=3.0).
POWER_FULL_RATES ?=
POWER_PHASES      = python3 checks/power_phases.py $(1) $(POWER_SIM_DIR)/records.txt --lanes $(CHECK_LANES) \
    --period-ns $(or $(3),$(CHECK_PERIOD)) $(addprefix --full-rate ,$(POWER_FULL_RATES)) --output $(2)

check-power-activity: check-design $(POWER_NETLIST)
	@mkdir -p $(POWER_SIM_DIR)
	rm -f $(POWER_DIR)/load.log $(POWER_RATES)
	cd $(JDE_ROOT) && python3 checks/liberty_models.py --source $(POWER_NETLIST) --output $(POWER_SIM_DIR)/cells.v \
	    $(MODEL_LIBS)
	cd $(JDE_ROOT) && { $(POWER_VERILATE) $(POWER_SIM_DIR)/cells.v $(BANK_MODEL) $(POWER_NETLIST) $(POWER_TB) \
	    && make -s -C $(POWER_SIM_DIR)/obj -f Vpower.mk -j $(CHECK_THREADS) OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=; } \
	    > $(POWER_SIM_DIR)/build.log 2>&1 || { tail -20 $(POWER_SIM_DIR)/build.log; exit 1; }
	cd $(JDE_ROOT) && $(POWER_RUN) +record_file=$(POWER_SIM_DIR)/records.txt > $(POWER_SIM_DIR)/run.log 2>&1; \
	    grep -e '^FIGURE' -e '^BENCH' $(POWER_SIM_DIR)/run.log || tail -20 $(POWER_SIM_DIR)/run.log; \
	    grep -q '^BENCH PASS' $(POWER_SIM_DIR)/run.log
	cd $(JDE_ROOT) && for edge in $(POWER_EDGES); do \
	    echo $$edge $$(sed -n "s/^FIGURE $${edge}_ns //p" $(POWER_SIM_DIR)/run.log); done \
	    | xargs -P $(CHECK_THREADS) -L 1 sh -c '[ -n "$$1" ] || { echo "power_dump: FAIL no figure $$0"; exit 1; }; \
	    $(POWER_RUN) +dump_file=$(POWER_SIM_DIR)/$$0.saif +dump_end_ns=$$1 > $(POWER_SIM_DIR)/$$0.log 2>&1; \
	    grep -q "^power_dump: end" $(POWER_SIM_DIR)/$$0.log || { tail -5 $(POWER_SIM_DIR)/$$0.log; exit 1; }'
	cd $(JDE_ROOT) && for phase in full quarter idle $(POWER_RANDOM_PHASES); do \
	    python3 checks/power_window.py $(POWER_SIM_DIR)/$${phase}_start.saif $(POWER_SIM_DIR)/$${phase}_end.saif \
	    $$(sed -n "s/^FIGURE $${phase}_start_ns //p" $(POWER_SIM_DIR)/run.log) \
	    $$(sed -n "s/^FIGURE $${phase}_end_ns //p" $(POWER_SIM_DIR)/run.log) $(POWER_DIR)/$${phase}.saif || exit 1; \
	    done
	cd $(JDE_ROOT) && $(call POWER_PHASES,$(POWER_SIM_DIR)/run.log,$(POWER_RATES)) > $(POWER_DIR)/load.log 2>&1; \
	    status=$$?; cat $(POWER_DIR)/load.log; [ $$status -eq 0 ] && grep -q '^power_load: PASS' $(POWER_DIR)/load.log

# The load rates with the NRZ pseudo-random quarter load given the bench
# figures of its full load must fail that workload alone, and the run's
# records read at a clk_smp period a tenth longer than the level's must fail
# on the period.
POWER_WRONG_PERIOD = $(shell awk 'BEGIN { printf "%.6f", $(CHECK_PERIOD) * 1.1 }')

check-power-load-faults: check-design
	@mkdir -p $(POWER_DIR)/faults
	script=; for figure in edges_per_cycle edge_rate; do \
	    value=$$(sed -n "s/^FIGURE random_full_$${figure} //p" $(POWER_SIM_DIR)/run.log); \
	    [ -z "$$value" ] || script="$$script s/^FIGURE random_quarter_$${figure} .*/FIGURE random_quarter_$${figure} $$value/;"; \
	    done; \
	    [ -n "$$script" ] || { echo "power_load: FAIL $(POWER_SIM_DIR)/run.log has no edge rate of random_full"; exit 1; }; \
	    sed "$$script" $(POWER_SIM_DIR)/run.log > $(POWER_DIR)/faults/run.log
	cd $(JDE_ROOT) && $(call POWER_PHASES,$(POWER_DIR)/faults/run.log,$(POWER_DIR)/faults/phases.txt) \
	    > $(POWER_DIR)/faults/load.log 2>&1; \
	    $(call check_failed,power_load,$(POWER_DIR)/faults/load.log,^power_load: random quarter load at 100.0%) \
	    && ! grep -q '^power_load: \(pattern\|random_pam4\) ' $(POWER_DIR)/faults/load.log \
	    && echo "power_load: the check failed the pseudo-random quarter load alone, as it must"
	cd $(JDE_ROOT) && $(call POWER_PHASES,$(POWER_SIM_DIR)/run.log,$(POWER_DIR)/faults/period_phases.txt,$(POWER_WRONG_PERIOD)) \
	    > $(POWER_DIR)/faults/period.log 2>&1; \
	    $(call check_failed,power_load,$(POWER_DIR)/faults/period.log,^power_load: FAIL the clk_smp period of the run is) \
	    && echo "power_load: the check failed the records read at $(POWER_WRONG_PERIOD) ns, as it must"

# Routed design, extracted parasitics and the phases of the netlist run. The
# ratios hold only at the loads of the specification, so a load off its rate
# in the activity run fails the check as well.
POWER_CHECK_ENV = $(POWER_ENV) JDE_ODB=$(POWER_ODB) JDE_SPEF=$(POWER_SPEF) JDE_SCOPE=$(POWER_SCOPE) \
    JDE_PHASE_RATES=$(POWER_RATES) JDE_ACTIVITY_IDLE=$(POWER_ACTIVITY_IDLE) \
    JDE_ACTIVITY_QUARTER=$(POWER_ACTIVITY_QUARTER) JDE_ACTIVITY_FULL=$(POWER_ACTIVITY_FULL) $(POWER_RANDOM_ENV)

check-power: check-design $(POWER_SPEF)
	@mkdir -p $(POWER_DIR)
	cd $(JDE_ROOT) && $(POWER_CHECK_ENV) JDE_WORKLOADS="$(POWER_WORKLOADS)" \
	    $(LAYPNR_CHECK) checks/power_ratio.tcl > $(POWER_DIR)/power.log 2>&1; \
	    $(call check_verdict,power_ratio,$(POWER_DIR)/power.log) \
	    && { grep -q '^power_load: PASS' $(POWER_DIR)/load.log \
	    || { echo "power_ratio: FAIL the activity run's loads are off their rates, $(POWER_DIR)/load.log"; exit 1; }; }

# The routed check with the NRZ pseudo-random quarter load given the activity
# of its full load must fail that workload alone (100%), while the pattern
# workload keeps its ratios.
check-power-workload-faults: check-design $(POWER_SPEF)
	@mkdir -p $(POWER_DIR)
	cd $(JDE_ROOT) && $(POWER_CHECK_ENV) JDE_WORKLOADS="pattern random" \
	    JDE_ACTIVITY_RANDOM_QUARTER=$(POWER_DIR)/random_full.saif \
	    $(LAYPNR_CHECK) checks/power_ratio.tcl > $(POWER_DIR)/workload_faults.log 2>&1; \
	    $(call check_failed,power_ratio,$(POWER_DIR)/workload_faults.log,^power_ratio: random  *quarter / full  *100.0% .*missed) \
	    && ! grep -q '^power_ratio: pattern .*missed' $(POWER_DIR)/workload_faults.log \
	    && echo "power_ratio: the check failed the pseudo-random workload alone, as it must"

# The reset bench on the placed netlist, from a random two-state start, gives
# a short idle activity; it serves only as activity here, so its verdict is
# not read, but the run must reach its closing line. One activity for all
# three loads, which carry no edges, must fail the ratios. These figures come
# from estimated parasitics and are no power result.
POWER_DEMO_LOG     = $(POWER_DIR)/placed_idle.log
POWER_DEMO_RATES   = $(POWER_DIR)/placed_phases.txt
POWER_DEMO_OPTIONS = --two-state=random:$(CHECK_SEED) --two-state-module $(CHECK_TOP) \
    --activity $(POWER_DIR)/placed_idle.saif --activity-scope reset_x_tb.u_dut

check-power-faults: check-design $(CHECKS_DIR)/netlist/3_place.v
	@mkdir -p $(POWER_DIR)
	cd $(JDE_ROOT) && python3 checks/liberty_models.py --source $(CHECKS_DIR)/netlist/3_place.v \
	    --output $(POWER_DIR)/cells.v $(MODEL_LIBS)
	$(call RESET_SIM,-nospecify $(POWER_DIR)/cells.v $(BANK_MODEL) $(CHECKS_DIR)/netlist/3_place.v \
	    $(POWER_DEMO_OPTIONS),$(POWER_DEMO_LOG)); \
	    grep -q '^reset_x: \(PASS\|FAIL\)' $(POWER_DEMO_LOG) || { tail -20 $(POWER_DEMO_LOG); exit 1; }
	{ echo "lanes $(CHECK_LANES)"; for phase in idle quarter full; do \
	    echo "phase $$phase 0 0 0 0.0000 0.0000 stream $$(printf '0 %.0s' $$(seq $(CHECK_LANES)) | sed 's/ $$//')"; \
	    done; } > $(POWER_DEMO_RATES)
	cd $(JDE_ROOT) && $(POWER_ENV) JDE_ODB=$(RESULTS_DIR)/3_place.odb JDE_ESTIMATE_RC=flow/layer_rc.tcl \
	    JDE_SCOPE=reset_x_tb/u_dut JDE_WORKLOADS=pattern JDE_ACTIVITY_IDLE=$(POWER_DIR)/placed_idle.saif \
	    JDE_PHASE_RATES=$(POWER_DEMO_RATES) $(LAYPNR_CHECK) tests/cases/power_ratio_flat.tcl > $(POWER_DIR)/flat.log 2>&1; \
	    status=$$?; grep 'power_ratio' $(POWER_DIR)/flat.log || tail -20 $(POWER_DIR)/flat.log; exit $$status

# ------------------------------------------------------------------------------
# Power by unit and kind
# ------------------------------------------------------------------------------

# Standard-cell power of the phases by unit and by kind, from the power
# check's design, parasitics and activity files
POWER_BREAKDOWN        ?= $(POWER_DIR)/breakdown
POWER_BREAKDOWN_PHASES ?= full quarter idle

.PHONY: power-breakdown

power-breakdown: check-design $(POWER_SPEF)
	@mkdir -p $(dir $(POWER_BREAKDOWN))
	cd $(JDE_ROOT) && $(POWER_ENV) JDE_ODB=$(POWER_ODB) JDE_SPEF=$(POWER_SPEF) JDE_SCOPE=$(POWER_SCOPE) \
	    JDE_PHASES="$(POWER_BREAKDOWN_PHASES)" JDE_ACTIVITY_FULL=$(POWER_ACTIVITY_FULL) \
	    JDE_ACTIVITY_QUARTER=$(POWER_ACTIVITY_QUARTER) JDE_ACTIVITY_IDLE=$(POWER_ACTIVITY_IDLE) $(POWER_RANDOM_ENV) \
	    JDE_BREAKDOWN=$(POWER_BREAKDOWN) $(LAYPNR_CHECK) scripts/power_breakdown.tcl \
	    > $(POWER_BREAKDOWN).log 2>&1; \
	    $(call check_verdict,power_breakdown,$(POWER_BREAKDOWN).log)

# ------------------------------------------------------------------------------
# Operand isolation
# ------------------------------------------------------------------------------

ISOLATION_DIR      = $(CHECKS_DIR)/operand_isolation
ISOLATION_NETLIST ?= $(POWER_NETLIST)
ISOLATION_LIST    := checks/operand_isolation.txt
ISOLATION_TB       = $(CHECK_BENCH_FILES)
ISOLATION_VERILATE = timeout $(CHECK_TIMEOUT) verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
    --cc --main --exe --prefix Visolation --top-module jde_tb -o isolation_sim \
    --output-groups $(CHECK_THREADS) --output-split-cfuncs 1000 $(BENCH_OPTIONS) --Mdir $(1)/obj

# The bench's power run with the monitor bound in, from the random two-state
# start of the power activity run (1: folder, 2: design label, 3: monitor
# options, 4: design files). A run that stops early leaves no end line in the
# monitor log, which the report fails.
define isolation_run
@mkdir -p $(1)
cd $(JDE_ROOT) && python3 checks/liberty_models.py $(addprefix --source ,$(4)) --output $(1)/cells.v $(MODEL_LIBS)
cd $(JDE_ROOT) && python3 checks/operand_isolation.py monitor --list $(ISOLATION_LIST) --design "$(2)" $(3) \
    --top $(CHECK_TOP) $(addprefix --include ,$(CHECK_INC)) --output $(1)/monitor.sv $(CHECK_RTL)
cd $(JDE_ROOT) && { $(call ISOLATION_VERILATE,$(1)) $(1)/cells.v $(BANK_MODEL) $(4) $(ISOLATION_TB) $(1)/monitor.sv \
    && make -s -C $(1)/obj -f Visolation.mk -j $(CHECK_THREADS) OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=; } \
    > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
cd $(JDE_ROOT) && rm -f $(1)/monitor.log && timeout $(CHECK_TIMEOUT) $(1)/obj/isolation_sim +verilator+rand+reset+2 \
    +verilator+seed+$(CHECK_SEED) +test=power +period_ns=$(CHECK_PERIOD) +isolation_file=$(1)/monitor.log \
    > $(1)/run.log 2>&1; \
    [ $$? -ne 124 ] || echo "operand_isolation: FAIL time-out after $(CHECK_TIMEOUT) s"
cd $(JDE_ROOT) && python3 checks/operand_isolation.py report $(1)/monitor.log $(1)/run.log > $(1)/report.log 2>&1
endef

.PHONY: check-operand-isolation check-operand-isolation-rtl check-operand-isolation-netlist \
    check-operand-isolation-faults

check-operand-isolation: check-operand-isolation-rtl check-operand-isolation-netlist

check-operand-isolation-rtl: check-design
	$(call isolation_run,$(ISOLATION_DIR)/rtl,rtl $(CHECK_TOP),,$(CHECK_RTL)); \
	    $(call check_verdict,operand_isolation,$(ISOLATION_DIR)/rtl/report.log)

check-operand-isolation-netlist: check-design $(ISOLATION_NETLIST)
	$(call isolation_run,$(ISOLATION_DIR)/netlist,netlist $(ISOLATION_NETLIST),--netlist $(ISOLATION_NETLIST),\
	    $(ISOLATION_NETLIST)); \
	    $(call check_verdict,operand_isolation,$(ISOLATION_DIR)/netlist/report.log)

# An RTL copy whose lane 2 compaction registers load the window of pair 0 in
# every cycle without a crossing for the lane must fail on them in lane 2.
ISOLATION_SPOILED = $(ISOLATION_DIR)/faults/jde_detect.v

check-operand-isolation-faults: check-design
	@mkdir -p $(ISOLATION_DIR)/faults
	cd $(JDE_ROOT) && sed -e 's/if (lane_next) begin/if (lane_next | (d == 2)) begin/' \
	    -e 's/pick(chosen, rank_window/pick(chosen | ((d == 2) \& ~(|chosen)), rank_window/' \
	    rtl/jde_detect.v > $(ISOLATION_SPOILED) && grep -q 'lane_next | (d == 2)' $(ISOLATION_SPOILED) \
	    && grep -q 'pick(chosen | ((d == 2) & ~(|chosen))' $(ISOLATION_SPOILED)
	$(call isolation_run,$(ISOLATION_DIR)/faults,spoiled rtl $(CHECK_TOP),,$(filter-out rtl/jde_detect.v,$(CHECK_RTL)) \
	    $(ISOLATION_SPOILED)); \
	    $(call check_failed,operand_isolation,$(ISOLATION_DIR)/faults/report.log,^operand_isolation: lane 2 register u_detect.lane_samples\[119:80\]: ) \
	    && echo "operand_isolation: the check failed the lane 2 registers that load without an edge, as it must"

# ------------------------------------------------------------------------------
# Loop sum terms
# ------------------------------------------------------------------------------

LOOP_SUM_DIR    = $(CHECKS_DIR)/loop_sum
LOOP_SUM_RUNS  ?= nrz16 gaps workload pam4
LOOP_SUM_TB     = $(CHECK_BENCH_FILES) tb/jde_tb_loop.sv

# The bench with the checker bound into the timing unit, each run on the RTL
# (1: folder, 2: design files, 3: runs). A run that stops early, including
# one stopped by the checker, leaves no BENCH PASS, and one that never clocks
# the timing unit out of reset reports no cycles checked.
define loop_sum_run
@mkdir -p $(1)
cd $(JDE_ROOT) && python3 checks/liberty_models.py $(addprefix --source ,$(2)) --output $(1)/cells.v $(MODEL_LIBS)
cd $(JDE_ROOT) && timeout $(CHECK_TIMEOUT) verilator --binary --timing -Wno-fatal --top-module jde_tb $(BENCH_OPTIONS) \
    -j $(CHECK_THREADS) --Mdir $(1)/obj -o loop_sum_sim $(1)/cells.v $(BANK_MODEL) $(2) $(LOOP_SUM_TB) \
    > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
cd $(JDE_ROOT) && rm -f $(1)/*.status && printf '%s\n' $(3) | xargs -P $(CHECK_THREADS) -I {} sh -c \
    'timeout $(CHECK_TIMEOUT) $(1)/obj/loop_sum_sim +test={} +seed=$(CHECK_SEED) +period_ns=$(CHECK_PERIOD) \
    > $(1)/{}.log 2>&1; echo $$? > $(1)/{}.status'
cd $(JDE_ROOT) && { failed=0; for run in $(3); do \
    log=$(1)/$$run.log; status=$$(cat $(1)/$$run.status 2>/dev/null || echo none); \
    counts=$$(sed -n 's/^loop_sum: \([0-9]*\) cycles checked, \([0-9]*\) lane terms .*, \([0-9]*\) of them .*/\1 \2 \3/p' $$log); \
    set -- $$counts 0 0 0; \
    if [ "$$status" = 124 ]; then echo "loop_sum: $$run: time-out after $(CHECK_TIMEOUT) s"; failed=1; \
    elif grep -q 'loop sum: lane' $$log; then \
        echo "loop_sum: $$run: the checker fired, $$(grep -m 1 -o 'loop sum: lane.*' $$log)"; failed=1; \
    elif [ "$$status" != 0 ] || ! grep -q '^BENCH PASS' $$log || grep -q 'BENCH FAIL' $$log; then \
        echo "loop_sum: $$run: the bench did not pass (exit status $$status), $$(grep -m 1 -e 'BENCH FAIL' -e '%Error' $$log)"; \
        failed=1; \
    elif [ "$$1" -eq 0 ] || [ "$$3" -eq 0 ]; then \
        echo "loop_sum: $$run: no cycles checked ($$1 cycles, $$3 lane terms right after a record)"; failed=1; \
    else echo "loop_sum: $$run: $$1 cycles, $$2 lane terms without a record, $$3 right after one"; fi; \
    done; \
    if [ $$failed -eq 0 ]; then echo "loop_sum: PASS"; else echo "loop_sum: FAIL"; fi; } > $(1)/report.log 2>&1
endef

.PHONY: check-loop-sum check-loop-sum-faults

check-loop-sum: check-design
	$(call loop_sum_run,$(LOOP_SUM_DIR)/rtl,$(CHECK_RTL),$(LOOP_SUM_RUNS)); \
	    $(call check_verdict,loop_sum,$(LOOP_SUM_DIR)/rtl/report.log)

# An RTL copy whose TIE units present the held record TIE without the
# rec_valid mask must fire the checker.
LOOP_SUM_SPOILED = $(LOOP_SUM_DIR)/faults/jde_tie.v

check-loop-sum-faults: check-design
	@mkdir -p $(LOOP_SUM_DIR)/faults
	cd $(JDE_ROOT) && sed 's/assign rec_tie = {16{rec_valid}} & record_tie;/assign rec_tie = record_tie;/' \
	    rtl/jde_tie.v > $(LOOP_SUM_SPOILED) && grep -q '^  assign rec_tie = record_tie;' $(LOOP_SUM_SPOILED)
	$(call loop_sum_run,$(LOOP_SUM_DIR)/faults,$(filter-out rtl/jde_tie.v,$(CHECK_RTL)) $(LOOP_SUM_SPOILED),nrz16); \
	    $(call check_failed,loop_sum,$(LOOP_SUM_DIR)/faults/report.log,loop sum: lane [0-9]* presents TIE) \
	    && echo "loop_sum: the checker fired on the unmasked TIE outputs, as it must"
