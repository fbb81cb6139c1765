# ==============================================================================
# jde4.toml : sign-off configuration of the four-lane engine
# ==============================================================================

include = "signoff/jde4.limits.toml"
design  = "designs/jde4.json"

# The four-lane macro, from the same RTL under its own top module
[files]
synth = "build/jde4/synth/jde4.v"
def   = "build/flow/results/asap7/jde4/base/6_final.def"
gds   = "build/flow/results/asap7/jde4/base/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/jde_func.sdc"]
vars = { JDE_SMP_PERIOD_PS = "888.889" }

[[mode]]
name = "shift"
sdc  = ["constraints/jde_shift.sdc"]

# ------------------------------------------------------------------------------
# Bank macro
# ------------------------------------------------------------------------------

# The kit's Verilog model of the register file has other pin names.
[[macro]]
name  = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.v"]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_smp_n", "rst_ring_n"]
modes  = ["func"]
reason = "each reset enters a two-flop synchronizer in every domain that uses it"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.mbox_req*", "u_regs.mbox_ack*"]
reason = "four-phase mailbox request and acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.mbox_addr*", "u_ring.mbox_write*", "u_ring.mbox_wdata*", "u_regs.mbox_rdata*"]
reason = "address, data and read data are held stable while the request or acknowledge is high"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

# Slot 3 of the stream word carries lane 3, so no output is held constant.

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The committed abstract and timing models, which make views builds again
# from the routed layout.
[[rebuilt]]
committed = "views/jde4.lef"
built     = "build/views/jde4/jde4.lef"

[[rebuilt]]
committed = "views/jde4_SS.lib"
built     = "build/views/jde4/jde4_SS.lib"

[[rebuilt]]
committed = "views/jde4_FF.lib"
built     = "build/views/jde4/jde4_FF.lib"

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# The chip feeds M9 at assumed bump sites on the pitch of the three-lane
# macro, three rows of nine columns centred on the width, as the
# specification states. The points below are written from the final DEF by
# scripts/bump_sources.py (--columns 9): five along each M9 strap of the
# bump's rail under its 16 um pad, inside the die.
[power]
# The grid is judged at full load, so the window is the workload's carry
# series. Every bank accumulates in every slot there, and its standard cells
# draw 29.7 mW, against 25.9 mW over the steady interval, whose banks stand
# still through the fit gap, and 26.9 mW over an advance run.
from_ns = "carry_start_ns"
to_ns   = "carry_end_ns"
sources.VDD = [
    ["M9", 6.496, 22.2], ["M9", 6.496, 25.7], ["M9", 6.496, 29.2], ["M9", 6.496, 32.7], ["M9", 6.496, 36.2],
    ["M9", 12.896, 22.2], ["M9", 12.896, 25.7], ["M9", 12.896, 29.2], ["M9", 12.896, 32.7], ["M9", 12.896, 36.2],
    ["M9", 44.896, 22.2], ["M9", 44.896, 25.7], ["M9", 44.896, 29.2], ["M9", 44.896, 32.7], ["M9", 44.896, 36.2],
    ["M9", 51.296, 22.2], ["M9", 51.296, 25.7], ["M9", 51.296, 29.2], ["M9", 51.296, 32.7], ["M9", 51.296, 36.2],
    ["M9", 57.696, 22.2], ["M9", 57.696, 25.7], ["M9", 57.696, 29.2], ["M9", 57.696, 32.7], ["M9", 57.696, 36.2],
    ["M9", 89.696, 22.2], ["M9", 89.696, 25.7], ["M9", 89.696, 29.2], ["M9", 89.696, 32.7], ["M9", 89.696, 36.2],
    ["M9", 96.096, 22.2], ["M9", 96.096, 25.7], ["M9", 96.096, 29.2], ["M9", 96.096, 32.7], ["M9", 96.096, 36.2],
    ["M9", 134.496, 22.2], ["M9", 134.496, 25.7], ["M9", 134.496, 29.2], ["M9", 134.496, 32.7], ["M9", 134.496, 36.2],
    ["M9", 140.896, 22.2], ["M9", 140.896, 25.7], ["M9", 140.896, 29.2], ["M9", 140.896, 32.7], ["M9", 140.896, 36.2],
    ["M9", 179.296, 22.2], ["M9", 179.296, 25.7], ["M9", 179.296, 29.2], ["M9", 179.296, 32.7], ["M9", 179.296, 36.2],
    ["M9", 185.696, 22.2], ["M9", 185.696, 25.7], ["M9", 185.696, 29.2], ["M9", 185.696, 32.7], ["M9", 185.696, 36.2],
    ["M9", 25.696, 60.2], ["M9", 25.696, 63.7], ["M9", 25.696, 67.2], ["M9", 25.696, 70.7], ["M9", 25.696, 74.2],
    ["M9", 32.096, 60.2], ["M9", 32.096, 63.7], ["M9", 32.096, 67.2], ["M9", 32.096, 70.7], ["M9", 32.096, 74.2],
    ["M9", 70.496, 60.2], ["M9", 70.496, 63.7], ["M9", 70.496, 67.2], ["M9", 70.496, 70.7], ["M9", 70.496, 74.2],
    ["M9", 76.896, 60.2], ["M9", 76.896, 63.7], ["M9", 76.896, 67.2], ["M9", 76.896, 70.7], ["M9", 76.896, 74.2],
    ["M9", 115.296, 60.2], ["M9", 115.296, 63.7], ["M9", 115.296, 67.2], ["M9", 115.296, 70.7], ["M9", 115.296, 74.2],
    ["M9", 121.696, 60.2], ["M9", 121.696, 63.7], ["M9", 121.696, 67.2], ["M9", 121.696, 70.7], ["M9", 121.696, 74.2],
    ["M9", 153.696, 60.2], ["M9", 153.696, 63.7], ["M9", 153.696, 67.2], ["M9", 153.696, 70.7], ["M9", 153.696, 74.2],
    ["M9", 160.096, 60.2], ["M9", 160.096, 63.7], ["M9", 160.096, 67.2], ["M9", 160.096, 70.7], ["M9", 160.096, 74.2],
    ["M9", 6.496, 98.2], ["M9", 6.496, 101.7], ["M9", 6.496, 105.2], ["M9", 6.496, 108.7], ["M9", 6.496, 112.2],
    ["M9", 12.896, 98.2], ["M9", 12.896, 101.7], ["M9", 12.896, 105.2], ["M9", 12.896, 108.7], ["M9", 12.896, 112.2],
    ["M9", 44.896, 98.2], ["M9", 44.896, 101.7], ["M9", 44.896, 105.2], ["M9", 44.896, 108.7], ["M9", 44.896, 112.2],
    ["M9", 51.296, 98.2], ["M9", 51.296, 101.7], ["M9", 51.296, 105.2], ["M9", 51.296, 108.7], ["M9", 51.296, 112.2],
    ["M9", 57.696, 98.2], ["M9", 57.696, 101.7], ["M9", 57.696, 105.2], ["M9", 57.696, 108.7], ["M9", 57.696, 112.2],
    ["M9", 89.696, 98.2], ["M9", 89.696, 101.7], ["M9", 89.696, 105.2], ["M9", 89.696, 108.7], ["M9", 89.696, 112.2],
    ["M9", 96.096, 98.2], ["M9", 96.096, 101.7], ["M9", 96.096, 105.2], ["M9", 96.096, 108.7], ["M9", 96.096, 112.2],
    ["M9", 134.496, 98.2], ["M9", 134.496, 101.7], ["M9", 134.496, 105.2], ["M9", 134.496, 108.7], ["M9", 134.496, 112.2],
    ["M9", 140.896, 98.2], ["M9", 140.896, 101.7], ["M9", 140.896, 105.2], ["M9", 140.896, 108.7], ["M9", 140.896, 112.2],
    ["M9", 179.296, 98.2], ["M9", 179.296, 101.7], ["M9", 179.296, 105.2], ["M9", 179.296, 108.7], ["M9", 179.296, 112.2],
    ["M9", 185.696, 98.2], ["M9", 185.696, 101.7], ["M9", 185.696, 105.2], ["M9", 185.696, 108.7], ["M9", 185.696, 112.2],
]
sources.VSS = [
    ["M9", 28.896, 22.2], ["M9", 28.896, 25.7], ["M9", 28.896, 29.2], ["M9", 28.896, 32.7], ["M9", 28.896, 36.2],
    ["M9", 35.296, 22.2], ["M9", 35.296, 25.7], ["M9", 35.296, 29.2], ["M9", 35.296, 32.7], ["M9", 35.296, 36.2],
    ["M9", 67.296, 22.2], ["M9", 67.296, 25.7], ["M9", 67.296, 29.2], ["M9", 67.296, 32.7], ["M9", 67.296, 36.2],
    ["M9", 73.696, 22.2], ["M9", 73.696, 25.7], ["M9", 73.696, 29.2], ["M9", 73.696, 32.7], ["M9", 73.696, 36.2],
    ["M9", 112.096, 22.2], ["M9", 112.096, 25.7], ["M9", 112.096, 29.2], ["M9", 112.096, 32.7], ["M9", 112.096, 36.2],
    ["M9", 118.496, 22.2], ["M9", 118.496, 25.7], ["M9", 118.496, 29.2], ["M9", 118.496, 32.7], ["M9", 118.496, 36.2],
    ["M9", 156.896, 22.2], ["M9", 156.896, 25.7], ["M9", 156.896, 29.2], ["M9", 156.896, 32.7], ["M9", 156.896, 36.2],
    ["M9", 163.296, 22.2], ["M9", 163.296, 25.7], ["M9", 163.296, 29.2], ["M9", 163.296, 32.7], ["M9", 163.296, 36.2],
    ["M9", 3.296, 60.2], ["M9", 3.296, 63.7], ["M9", 3.296, 67.2], ["M9", 3.296, 70.7], ["M9", 3.296, 74.2],
    ["M9", 9.696, 60.2], ["M9", 9.696, 63.7], ["M9", 9.696, 67.2], ["M9", 9.696, 70.7], ["M9", 9.696, 74.2],
    ["M9", 48.096, 60.2], ["M9", 48.096, 63.7], ["M9", 48.096, 67.2], ["M9", 48.096, 70.7], ["M9", 48.096, 74.2],
    ["M9", 54.496, 60.2], ["M9", 54.496, 63.7], ["M9", 54.496, 67.2], ["M9", 54.496, 70.7], ["M9", 54.496, 74.2],
    ["M9", 92.896, 60.2], ["M9", 92.896, 63.7], ["M9", 92.896, 67.2], ["M9", 92.896, 70.7], ["M9", 92.896, 74.2],
    ["M9", 99.296, 60.2], ["M9", 99.296, 63.7], ["M9", 99.296, 67.2], ["M9", 99.296, 70.7], ["M9", 99.296, 74.2],
    ["M9", 131.296, 60.2], ["M9", 131.296, 63.7], ["M9", 131.296, 67.2], ["M9", 131.296, 70.7], ["M9", 131.296, 74.2],
    ["M9", 137.696, 60.2], ["M9", 137.696, 63.7], ["M9", 137.696, 67.2], ["M9", 137.696, 70.7], ["M9", 137.696, 74.2],
    ["M9", 144.096, 60.2], ["M9", 144.096, 63.7], ["M9", 144.096, 67.2], ["M9", 144.096, 70.7], ["M9", 144.096, 74.2],
    ["M9", 176.096, 60.2], ["M9", 176.096, 63.7], ["M9", 176.096, 67.2], ["M9", 176.096, 70.7], ["M9", 176.096, 74.2],
    ["M9", 182.496, 60.2], ["M9", 182.496, 63.7], ["M9", 182.496, 67.2], ["M9", 182.496, 70.7], ["M9", 182.496, 74.2],
    ["M9", 28.896, 98.2], ["M9", 28.896, 101.7], ["M9", 28.896, 105.2], ["M9", 28.896, 108.7], ["M9", 28.896, 112.2],
    ["M9", 35.296, 98.2], ["M9", 35.296, 101.7], ["M9", 35.296, 105.2], ["M9", 35.296, 108.7], ["M9", 35.296, 112.2],
    ["M9", 67.296, 98.2], ["M9", 67.296, 101.7], ["M9", 67.296, 105.2], ["M9", 67.296, 108.7], ["M9", 67.296, 112.2],
    ["M9", 73.696, 98.2], ["M9", 73.696, 101.7], ["M9", 73.696, 105.2], ["M9", 73.696, 108.7], ["M9", 73.696, 112.2],
    ["M9", 112.096, 98.2], ["M9", 112.096, 101.7], ["M9", 112.096, 105.2], ["M9", 112.096, 108.7], ["M9", 112.096, 112.2],
    ["M9", 118.496, 98.2], ["M9", 118.496, 101.7], ["M9", 118.496, 105.2], ["M9", 118.496, 108.7], ["M9", 118.496, 112.2],
    ["M9", 156.896, 98.2], ["M9", 156.896, 101.7], ["M9", 156.896, 105.2], ["M9", 156.896, 108.7], ["M9", 156.896, 112.2],
    ["M9", 163.296, 98.2], ["M9", 163.296, 101.7], ["M9", 163.296, 105.2], ["M9", 163.296, 108.7], ["M9", 163.296, 112.2],
]
