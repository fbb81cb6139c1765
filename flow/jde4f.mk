# ==============================================================================
# jde4f.mk : outline and grid of the four-lane fast grade
# ==============================================================================

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The outline holds the routed area of the first layout of the fast grade at
# the target utilization. That layout ran on an outline estimated from the
# routed area of jde4 (9,817 um2) grown by 8% for the fast grade, 10,600 um2
# and 194.832 x 129.888 um, with the RTL of release 2.0 at 800 ps. Routed,
# it held 10,092 um2 of cells, taps, clock and hold buffers and spares
# without fill, 50.9% of its core with the banks. With eight banks of
# 280.9 um2 the outline is 190.944 x 127.296 um.
CELL_AREA_UM2 = 10092
BANK_AREA_UM2 = 2247

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# Power rises with the clock by 11%, which would take the drop of jde4
# (2.30% of VSS) to about 2.6%. The M8 and M9 straps stay 2 um wide, the
# widest the rules allow, and close to the rules' 1.0 um spacing on a
# 6.0 um pitch, which adds 6.7% of metal to the chip grid's share.
export PDN_TOP_PITCH_UM = 6.0

# The worst drop of both rails lies at a bank's supply (lane 0's histogram
# bank on VDD and lane 3's pattern bank on VSS), most of it between the grid
# and the bank, so the bank grid adds M5 straps over each bank (flow/pdn.tcl).
export PDN_BANK_M5_PITCH_UM = 1.8
