# ==============================================================================
# jde4f.mk : outline and grid of the four-lane fast grade
# ==============================================================================

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The first layout runs on an estimated outline: the routed cell area of
# jde4 (9,817 um2) grown by 8% for the fast grade's added registers and the
# upsizing at 800 ps. The outline is derived from this layout's routed area.
CELL_AREA_UM2 = 10600
BANK_AREA_UM2 = 2247

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# Power rises with the clock by 11%, which would take the drop of jde4
# (2.30% of VSS) to about 2.6%. The M8 and M9 straps stay 2 um wide, the
# widest the rules allow, and close to the rules' 1.0 um spacing on a
# 6.0 um pitch, which adds 6.7% of metal to the chip grid's share.
export PDN_TOP_PITCH_UM = 6.0
