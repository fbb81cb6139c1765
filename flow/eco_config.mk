# ==============================================================================
# eco_config.mk : layout settings of the functional ECO
# ==============================================================================

# The ECO works on the routed layout of release 1.1, whose settings stay as
# they are.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export FLOW_VARIANT = eco

# The change is placed among locked cells, and the incremental global route
# leaves gcell edges over the adjusted capacity where tracks are still free
# (105 at 1.2, every one with free tracks). Up to this many are left to the
# detailed router, which must end with no violation and no unrouted net.
export ECO_OVERFLOW_EDGES = 200

# Delay cell on each new scan link between two clock nets
export ECO_SCAN_DELAY_CELL = HB3xp67_ASAP7_75t_L


# Size of the new clock gates
export ECO_CLOCK_GATE = ICGx6p67DC_ASAP7_75t_L
