# ==============================================================================
# jde.mk : outline and grid of the three-lane macro
# ==============================================================================

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The cell area measured at RTL freeze and six banks of 280.9 um2 give the
# outline fixed then, 174.96 x 116.64 um. The power change grew the cells
# past it; the small cells, scan chains by clock gate and delay cells for
# hold brought them back within it (run record "Area recovery").
CELL_AREA_UM2 = 8610
BANK_AREA_UM2 = 1685

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# Pitch of the M8 and M9 straps, which carry the chip grid over the block
# (flow/pdn.tcl). On 7.2 um the drop at full load reached 2.58% of VDD at the
# bank supply of lane 0's histogram bank, 17 um along M8 from the nearest VDD
# bump, so the straps stand on 6.4 um as in the four-lane macro.
export PDN_TOP_PITCH_UM = 6.4
