# ==============================================================================
# jde4f.toml : sign-off configuration of the four-lane fast grade
# ==============================================================================

include = "signoff/jde4f.limits.toml"
design  = "designs/jde4f.json"

# The four-lane macro at 1.25 GHz, under the top module jde4
[files]
synth = "build/jde4f/synth/jde4.v"
def   = "build/flow/results/asap7/jde4f/base/6_final.def"
gds   = "build/flow/results/asap7/jde4f/base/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/jde_func.sdc"]
vars = { JDE_SMP_PERIOD_PS = "800" }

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

# The committed abstract and timing models of the fast grade, which make views
# builds again from the routed layout. Their file names carry the level, and
# the macro and cell inside are jde4.
[[rebuilt]]
committed = "views/jde4f.lef"
built     = "build/views/jde4f/jde4f.lef"

[[rebuilt]]
committed = "views/jde4f_SS.lib"
built     = "build/views/jde4f/jde4f_SS.lib"

[[rebuilt]]
committed = "views/jde4f_FF.lib"
built     = "build/views/jde4f/jde4f_FF.lib"

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# The chip feeds M9 at assumed bump sites on the pitch of the three-lane
# macro, three rows of nine columns centred on the width, as the
# specification states. The points below are written from the final DEF of
# this level by scripts/bump_sources.py (--columns 9): five along each M9
# strap of the bump's rail under its 16 um pad, inside the die.
[power]
# The grid is judged at full load, so the window is the workload's carry
# series, as for jde4. Every bank accumulates in every slot there, and the
# block draws 114.8 mW with its banks at 800 ps.
from_ns = "carry_start_ns"
to_ns   = "carry_end_ns"
sources.VDD = [
    ["M9", 6.296, 23.7], ["M9", 6.296, 27.2], ["M9", 6.296, 30.7], ["M9", 6.296, 34.2], ["M9", 6.296, 37.7],
    ["M9", 12.296, 23.7], ["M9", 12.296, 27.2], ["M9", 12.296, 30.7], ["M9", 12.296, 34.2], ["M9", 12.296, 37.7],
    ["M9", 48.296, 23.7], ["M9", 48.296, 27.2], ["M9", 48.296, 30.7], ["M9", 48.296, 34.2], ["M9", 48.296, 37.7],
    ["M9", 54.296, 23.7], ["M9", 54.296, 27.2], ["M9", 54.296, 30.7], ["M9", 54.296, 34.2], ["M9", 54.296, 37.7],
    ["M9", 90.296, 23.7], ["M9", 90.296, 27.2], ["M9", 90.296, 30.7], ["M9", 90.296, 34.2], ["M9", 90.296, 37.7],
    ["M9", 96.296, 23.7], ["M9", 96.296, 27.2], ["M9", 96.296, 30.7], ["M9", 96.296, 34.2], ["M9", 96.296, 37.7],
    ["M9", 102.296, 23.7], ["M9", 102.296, 27.2], ["M9", 102.296, 30.7], ["M9", 102.296, 34.2], ["M9", 102.296, 37.7],
    ["M9", 132.296, 23.7], ["M9", 132.296, 27.2], ["M9", 132.296, 30.7], ["M9", 132.296, 34.2], ["M9", 132.296, 37.7],
    ["M9", 138.296, 23.7], ["M9", 138.296, 27.2], ["M9", 138.296, 30.7], ["M9", 138.296, 34.2], ["M9", 138.296, 37.7],
    ["M9", 144.296, 23.7], ["M9", 144.296, 27.2], ["M9", 144.296, 30.7], ["M9", 144.296, 34.2], ["M9", 144.296, 37.7],
    ["M9", 180.296, 23.7], ["M9", 180.296, 27.2], ["M9", 180.296, 30.7], ["M9", 180.296, 34.2], ["M9", 180.296, 37.7],
    ["M9", 186.296, 23.7], ["M9", 186.296, 27.2], ["M9", 186.296, 30.7], ["M9", 186.296, 34.2], ["M9", 186.296, 37.7],
    ["M9", 24.296, 61.7], ["M9", 24.296, 65.2], ["M9", 24.296, 68.7], ["M9", 24.296, 72.2], ["M9", 24.296, 75.7],
    ["M9", 30.296, 61.7], ["M9", 30.296, 65.2], ["M9", 30.296, 68.7], ["M9", 30.296, 72.2], ["M9", 30.296, 75.7],
    ["M9", 36.296, 61.7], ["M9", 36.296, 65.2], ["M9", 36.296, 68.7], ["M9", 36.296, 72.2], ["M9", 36.296, 75.7],
    ["M9", 72.296, 61.7], ["M9", 72.296, 65.2], ["M9", 72.296, 68.7], ["M9", 72.296, 72.2], ["M9", 72.296, 75.7],
    ["M9", 78.296, 61.7], ["M9", 78.296, 65.2], ["M9", 78.296, 68.7], ["M9", 78.296, 72.2], ["M9", 78.296, 75.7],
    ["M9", 114.296, 61.7], ["M9", 114.296, 65.2], ["M9", 114.296, 68.7], ["M9", 114.296, 72.2], ["M9", 114.296, 75.7],
    ["M9", 120.296, 61.7], ["M9", 120.296, 65.2], ["M9", 120.296, 68.7], ["M9", 120.296, 72.2], ["M9", 120.296, 75.7],
    ["M9", 156.296, 61.7], ["M9", 156.296, 65.2], ["M9", 156.296, 68.7], ["M9", 156.296, 72.2], ["M9", 156.296, 75.7],
    ["M9", 162.296, 61.7], ["M9", 162.296, 65.2], ["M9", 162.296, 68.7], ["M9", 162.296, 72.2], ["M9", 162.296, 75.7],
    ["M9", 6.296, 99.7], ["M9", 6.296, 103.2], ["M9", 6.296, 106.7], ["M9", 6.296, 110.2], ["M9", 6.296, 113.7],
    ["M9", 12.296, 99.7], ["M9", 12.296, 103.2], ["M9", 12.296, 106.7], ["M9", 12.296, 110.2], ["M9", 12.296, 113.7],
    ["M9", 48.296, 99.7], ["M9", 48.296, 103.2], ["M9", 48.296, 106.7], ["M9", 48.296, 110.2], ["M9", 48.296, 113.7],
    ["M9", 54.296, 99.7], ["M9", 54.296, 103.2], ["M9", 54.296, 106.7], ["M9", 54.296, 110.2], ["M9", 54.296, 113.7],
    ["M9", 90.296, 99.7], ["M9", 90.296, 103.2], ["M9", 90.296, 106.7], ["M9", 90.296, 110.2], ["M9", 90.296, 113.7],
    ["M9", 96.296, 99.7], ["M9", 96.296, 103.2], ["M9", 96.296, 106.7], ["M9", 96.296, 110.2], ["M9", 96.296, 113.7],
    ["M9", 102.296, 99.7], ["M9", 102.296, 103.2], ["M9", 102.296, 106.7], ["M9", 102.296, 110.2], ["M9", 102.296, 113.7],
    ["M9", 132.296, 99.7], ["M9", 132.296, 103.2], ["M9", 132.296, 106.7], ["M9", 132.296, 110.2], ["M9", 132.296, 113.7],
    ["M9", 138.296, 99.7], ["M9", 138.296, 103.2], ["M9", 138.296, 106.7], ["M9", 138.296, 110.2], ["M9", 138.296, 113.7],
    ["M9", 144.296, 99.7], ["M9", 144.296, 103.2], ["M9", 144.296, 106.7], ["M9", 144.296, 110.2], ["M9", 144.296, 113.7],
    ["M9", 180.296, 99.7], ["M9", 180.296, 103.2], ["M9", 180.296, 106.7], ["M9", 180.296, 110.2], ["M9", 180.296, 113.7],
    ["M9", 186.296, 99.7], ["M9", 186.296, 103.2], ["M9", 186.296, 106.7], ["M9", 186.296, 110.2], ["M9", 186.296, 113.7],
]
sources.VSS = [
    ["M9", 27.296, 23.7], ["M9", 27.296, 27.2], ["M9", 27.296, 30.7], ["M9", 27.296, 34.2], ["M9", 27.296, 37.7],
    ["M9", 33.296, 23.7], ["M9", 33.296, 27.2], ["M9", 33.296, 30.7], ["M9", 33.296, 34.2], ["M9", 33.296, 37.7],
    ["M9", 69.296, 23.7], ["M9", 69.296, 27.2], ["M9", 69.296, 30.7], ["M9", 69.296, 34.2], ["M9", 69.296, 37.7],
    ["M9", 75.296, 23.7], ["M9", 75.296, 27.2], ["M9", 75.296, 30.7], ["M9", 75.296, 34.2], ["M9", 75.296, 37.7],
    ["M9", 111.296, 23.7], ["M9", 111.296, 27.2], ["M9", 111.296, 30.7], ["M9", 111.296, 34.2], ["M9", 111.296, 37.7],
    ["M9", 117.296, 23.7], ["M9", 117.296, 27.2], ["M9", 117.296, 30.7], ["M9", 117.296, 34.2], ["M9", 117.296, 37.7],
    ["M9", 123.296, 23.7], ["M9", 123.296, 27.2], ["M9", 123.296, 30.7], ["M9", 123.296, 34.2], ["M9", 123.296, 37.7],
    ["M9", 153.296, 23.7], ["M9", 153.296, 27.2], ["M9", 153.296, 30.7], ["M9", 153.296, 34.2], ["M9", 153.296, 37.7],
    ["M9", 159.296, 23.7], ["M9", 159.296, 27.2], ["M9", 159.296, 30.7], ["M9", 159.296, 34.2], ["M9", 159.296, 37.7],
    ["M9", 165.296, 23.7], ["M9", 165.296, 27.2], ["M9", 165.296, 30.7], ["M9", 165.296, 34.2], ["M9", 165.296, 37.7],
    ["M9", 3.296, 61.7], ["M9", 3.296, 65.2], ["M9", 3.296, 68.7], ["M9", 3.296, 72.2], ["M9", 3.296, 75.7],
    ["M9", 9.296, 61.7], ["M9", 9.296, 65.2], ["M9", 9.296, 68.7], ["M9", 9.296, 72.2], ["M9", 9.296, 75.7],
    ["M9", 15.296, 61.7], ["M9", 15.296, 65.2], ["M9", 15.296, 68.7], ["M9", 15.296, 72.2], ["M9", 15.296, 75.7],
    ["M9", 45.296, 61.7], ["M9", 45.296, 65.2], ["M9", 45.296, 68.7], ["M9", 45.296, 72.2], ["M9", 45.296, 75.7],
    ["M9", 51.296, 61.7], ["M9", 51.296, 65.2], ["M9", 51.296, 68.7], ["M9", 51.296, 72.2], ["M9", 51.296, 75.7],
    ["M9", 57.296, 61.7], ["M9", 57.296, 65.2], ["M9", 57.296, 68.7], ["M9", 57.296, 72.2], ["M9", 57.296, 75.7],
    ["M9", 93.296, 61.7], ["M9", 93.296, 65.2], ["M9", 93.296, 68.7], ["M9", 93.296, 72.2], ["M9", 93.296, 75.7],
    ["M9", 99.296, 61.7], ["M9", 99.296, 65.2], ["M9", 99.296, 68.7], ["M9", 99.296, 72.2], ["M9", 99.296, 75.7],
    ["M9", 135.296, 61.7], ["M9", 135.296, 65.2], ["M9", 135.296, 68.7], ["M9", 135.296, 72.2], ["M9", 135.296, 75.7],
    ["M9", 141.296, 61.7], ["M9", 141.296, 65.2], ["M9", 141.296, 68.7], ["M9", 141.296, 72.2], ["M9", 141.296, 75.7],
    ["M9", 177.296, 61.7], ["M9", 177.296, 65.2], ["M9", 177.296, 68.7], ["M9", 177.296, 72.2], ["M9", 177.296, 75.7],
    ["M9", 183.296, 61.7], ["M9", 183.296, 65.2], ["M9", 183.296, 68.7], ["M9", 183.296, 72.2], ["M9", 183.296, 75.7],
    ["M9", 27.296, 99.7], ["M9", 27.296, 103.2], ["M9", 27.296, 106.7], ["M9", 27.296, 110.2], ["M9", 27.296, 113.7],
    ["M9", 33.296, 99.7], ["M9", 33.296, 103.2], ["M9", 33.296, 106.7], ["M9", 33.296, 110.2], ["M9", 33.296, 113.7],
    ["M9", 69.296, 99.7], ["M9", 69.296, 103.2], ["M9", 69.296, 106.7], ["M9", 69.296, 110.2], ["M9", 69.296, 113.7],
    ["M9", 75.296, 99.7], ["M9", 75.296, 103.2], ["M9", 75.296, 106.7], ["M9", 75.296, 110.2], ["M9", 75.296, 113.7],
    ["M9", 111.296, 99.7], ["M9", 111.296, 103.2], ["M9", 111.296, 106.7], ["M9", 111.296, 110.2], ["M9", 111.296, 113.7],
    ["M9", 117.296, 99.7], ["M9", 117.296, 103.2], ["M9", 117.296, 106.7], ["M9", 117.296, 110.2], ["M9", 117.296, 113.7],
    ["M9", 123.296, 99.7], ["M9", 123.296, 103.2], ["M9", 123.296, 106.7], ["M9", 123.296, 110.2], ["M9", 123.296, 113.7],
    ["M9", 153.296, 99.7], ["M9", 153.296, 103.2], ["M9", 153.296, 106.7], ["M9", 153.296, 110.2], ["M9", 153.296, 113.7],
    ["M9", 159.296, 99.7], ["M9", 159.296, 103.2], ["M9", 159.296, 106.7], ["M9", 159.296, 110.2], ["M9", 159.296, 113.7],
    ["M9", 165.296, 99.7], ["M9", 165.296, 103.2], ["M9", 165.296, 106.7], ["M9", 165.296, 110.2], ["M9", 165.296, 113.7],
]

# The outline, 190.944 x 127.296 um, is held by the die-area goal of the
# locked limits (specification, section 16.3).
