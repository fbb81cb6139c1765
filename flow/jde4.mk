# ==============================================================================
# jde4.mk : outline and grid of the four-lane macro
# ==============================================================================

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The outline holds the routed area of the first layout of four lanes at the
# target utilization. That layout ran on an outline estimated from the first
# synthesis (RTL of commit 6744a05: 71,502 cells and 10,394 um2 with eight
# banks at their Liberty area of 275.2 um2, so 8,193 um2 of standard cells),
# grown as the three-lane block of the same commit grew from synthesis to
# its routed layout (6,668 to 8,061 um2, a factor of 1.209): 9,900 um2 and
# 189.216 x 126.144 um. Routed, it held 9,817 um2 of cells, taps, clock and
# hold buffers and spares without fill, 53.1% of its core with the banks.
# With eight banks of 280.9 um2 the outline is 188.784 x 125.856 um.
CELL_AREA_UM2 = 9817
BANK_AREA_UM2 = 2247

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# Four lanes draw about 12% more power per unit area than three, and the
# drop of the three-lane block (2.36% of VDD) is set by the M8 and M9 straps.
# At 6.4 um their metal over the bank row and the lane columns grows by
# 12.5%; the straps stay 2 um wide, the widest the rules allow, with 1.2 um
# between them against the rules' 1.0 um.
export PDN_TOP_PITCH_UM = 6.4
