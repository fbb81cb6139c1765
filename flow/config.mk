# ==============================================================================
# config.mk : layout flow settings of the jitter engine
# ==============================================================================

HOOK_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
JDE_ROOT := $(patsubst %/,%,$(dir $(HOOK_DIR)))

# The level (jde, jde4 or jde4f) names every result. Its top module is the
# level's name, except for the fast grade jde4f, whose top module is jde4.
LEVEL   ?= jde
JDE_TOP ?= $(LEVEL)

export DESIGN_NAME     = $(JDE_TOP)
export DESIGN_NICKNAME = $(LEVEL)
export PLATFORM        = asap7
export JDE_LEVEL       = $(LEVEL)

# Outline, bank row and grid of the level
include $(HOOK_DIR)/$(LEVEL).mk

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# Synthesis writes the netlist; the flow starts from it.
export VERILOG_FILES = $(sort $(wildcard $(JDE_ROOT)/rtl/*.v))
export SDC_FILE      = $(JDE_ROOT)/constraints/jde_func.sdc
export JDE_SDC       = $(SDC_FILE)

# The flow leaves scan_en free, so that hold repair covers the shift paths.
export JDE_SCAN_FREE = 1

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------

# LVT is the primary flavour (flops, clock buffers, taps, ties); SLVT joins it.
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC

BANK_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
BANK_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

export ADDITIONAL_LEFS = $(BANK_LEF)
export ADDITIONAL_LIBS = $(BANK_LIB)
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(BANK_LIB)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(BANK_LIB)
export GDS_ALLOW_EMPTY = fakeregfile.*

export LAYER_PARASITICS_FILE = $(HOOK_DIR)/layer_rc.tcl

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The outline holds the level's cell area (flow/LEVEL.mk) and its banks at
# the target utilization. The die is 1.5:1, its width on 0.432 um (site and
# M5 track). Rows start on the 0.27 um grid, and the core ends on the 2.16 um
# grid (row and M4 track), so that the banks sit flush with it on track; the
# height allows half a grid step for that. The core starts 1.296 um in, where
# the first pattern bank's pins (its east edge at 9.656 um) lie between two
# M5 tracks; at 1.35 um a track ran along the pin ends, and the router left
# 105 end-of-line and spacing faults there (run record "Detailed route of
# three lanes").
UTILIZATION_PCT = 54
ASPECT_RATIO    = 1.5
CORE_MARGIN_UM  = 1.296

OUTLINE := $(shell awk -v cells=$(CELL_AREA_UM2) -v banks=$(BANK_AREA_UM2) \
    -v util=$(UTILIZATION_PCT) -v aspect=$(ASPECT_RATIO) -v margin=$(CORE_MARGIN_UM) ' \
    function up(v, grid) { return int(v / grid + 0.999999) * grid } \
    function down(v, grid) { return int(v / grid + 0.000001) * grid } \
    BEGIN { \
        core = (cells + banks) * 100 / util; \
        width = up(aspect * (sqrt(core / aspect) + 2 * margin + 1.08), 0.432); \
        height = width / aspect; \
        printf "%.3f %.3f %.3f %.3f %.3f %.3f", width, height, \
            up(margin, 0.054), up(margin, 0.27), down(width - margin, 0.054), down(height - margin, 2.16) }')

export DIE_AREA  = 0 0 $(word 1,$(OUTLINE)) $(word 2,$(OUTLINE))
export CORE_AREA = $(wordlist 3,6,$(OUTLINE))

# Synthesis sized the netlist for its layout estimate, so the floorplan only
# takes its buffers out instead of sizing without wires.
export REMOVE_ABC_BUFFERS = 1

export POST_FLOORPLAN_TCL  = $(HOOK_DIR)/scan_swap.tcl
export IO_CONSTRAINTS      = $(HOOK_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(HOOK_DIR)/macros.tcl
export PDN_TCL             = $(HOOK_DIR)/pdn.tcl

# Rows stop two sites short of the banks, so that their M1 and M2 rails keep
# their spacing to the banks' obstructions; rows that ended 10 nm short broke
# it. The lane channels keep their rows.
export MACRO_ROWS_HALO_X = 0.108
export MACRO_ROWS_HALO_Y = 1.08

# Bank row and lane channel, read by the pin and macro scripts. A lane pair
# (two banks and the channel) is 30.816 um wide, a multiple of 0.144 um, the
# common pitch of the M3 and M5 tracks, so that every lane's bank pins meet
# the tracks as the first lane's do.
export BANK_CHANNEL_UM = 14.096

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100

# Scan chains are stitched by location once the cells have places.
export POST_GLOBAL_PLACE_TCL  = $(HOOK_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL         = $(HOOK_DIR)/spares.tcl
export POST_DETAIL_PLACE_TCL  = $(HOOK_DIR)/place_repair.tcl

# Spare groups for later metal-only changes take this share of the placed
# cell area, as the groups of release 1.2 did (76 groups, 50.8% utilization
# at sign-off against the target of 54%). They go in after the chains are
# stitched, and the list of their cells (spare_cells.txt among the results)
# tells the own checks which cells to leave out.
export SPARE_AREA_SHARE       = 0.015

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The first-level gates go to the hub and the bank clock pins come off before
# the tree; the pins go on the register tree after it, and the constraints are
# read again before the repair.
export PRE_CTS_TCL            = $(HOOK_DIR)/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(HOOK_DIR)/cts_post.tcl

# The banks want about 50 ps of hold on their inputs, which the Liberty
# holds. The flow repairs hold to 5 ps, and the ECO stage takes the routed
# layout to the macro's own margin. Repaired to 10 or 13 ps here instead,
# the layout lost 7 to 8 ps of setup slack at SS and came out larger, for
# about the same hold after the ECO (run record "Hold margin ECO").
export HOLD_SLACK_MARGIN      = 5

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

export PRE_GLOBAL_ROUTE_TCL  = $(HOOK_DIR)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(HOOK_DIR)/grt_post.tcl

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

# The routed layout keeps a hold slack of at least 10 ps at SS, TT and FF
# (specification, section 13.6 "Hold margin"). The ECO stage times TT as
# well, which the flow leaves out, and aims 2 ps past the margin, because
# its timer read hold up to 0.7 ps better than sign-off's on the same layout
# (run record "Hold margin ECO").
export ECO_CORNERS       = slow typical fast
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(BANK_LIB)
export ECO_HOLD_MARGIN   = 10
export ECO_HOLD_GUARD    = 2
export ECO_DELAY_CELL    = BUFx2_ASAP7_75t_L

# A miss fails the stage. ECO_ALLOW_MISS=1 on make's command line writes the
# layout all the same, with the miss in its report.
export ECO_ALLOW_MISS   ?= 0
