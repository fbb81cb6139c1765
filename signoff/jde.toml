# ==============================================================================
# jde.toml : sign-off configuration of the jitter engine
# ==============================================================================

include = "signoff/jde.limits.toml"
design  = "design.json"

# The three-lane macro, laid out by the main flow on its frozen outline
[files]
synth = "build/jde/synth/jde.v"
def   = "build/flow/results/asap7/jde/base/6_final.def"
gds   = "build/flow/results/asap7/jde/base/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/jde_func.sdc"]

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

# The stream word has four 16-bit slots, one for each lane. With three lanes
# the fourth slot has no lane, so its data and keep bits stay low.
[[allow]]
what   = "constant_output"
names  = ["m_axis_tdata[48]", "m_axis_tdata[49]", "m_axis_tdata[50]", "m_axis_tdata[51]", "m_axis_tdata[52]", "m_axis_tdata[53]", "m_axis_tdata[54]", "m_axis_tdata[55]", "m_axis_tdata[56]", "m_axis_tdata[57]", "m_axis_tdata[58]", "m_axis_tdata[59]", "m_axis_tdata[60]", "m_axis_tdata[61]", "m_axis_tdata[62]", "m_axis_tdata[63]",
          "m_axis_tkeep[6]", "m_axis_tkeep[7]"]
reason = "slot 3 of the stream word has no lane with three lanes and is held low"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The committed abstract and timing models, which make views builds again
# from the routed layout.
[[rebuilt]]
committed = "views/jde.lef"
built     = "build/views/jde/jde.lef"

[[rebuilt]]
committed = "views/jde_SS.lib"
built     = "build/views/jde/jde_SS.lib"

[[rebuilt]]
committed = "views/jde_FF.lib"
built     = "build/views/jde/jde_FF.lib"

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# The chip feeds M9 at assumed bump sites, twelve a rail in three rows, as
# the power grid document states. The points below are written from the
# final DEF by scripts/bump_sources.py (--columns 8 --first-column 10.5):
# five along each M9 strap of the bump's rail under its 16 um pad.
[power]
# The grid is judged at full load, so the window is the workload's carry
# series. Every bank accumulates in every slot there, and its standard cells
# draw 28.7 mW, against 24.9 mW over the steady interval, whose banks stand
# still through the fit gap, and 28.2 mW over an advance run.
from_ns = "carry_start_ns"
to_ns   = "carry_end_ns"
sources.VDD = [
    ["M9", 6.896, 13.0], ["M9", 6.896, 16.5], ["M9", 6.896, 20.0], ["M9", 6.896, 23.5], ["M9", 6.896, 27.0],
    ["M9", 14.096, 13.0], ["M9", 14.096, 16.5], ["M9", 14.096, 20.0], ["M9", 14.096, 23.5], ["M9", 14.096, 27.0],
    ["M9", 50.096, 13.0], ["M9", 50.096, 16.5], ["M9", 50.096, 20.0], ["M9", 50.096, 23.5], ["M9", 50.096, 27.0],
    ["M9", 57.296, 13.0], ["M9", 57.296, 16.5], ["M9", 57.296, 20.0], ["M9", 57.296, 23.5], ["M9", 57.296, 27.0],
    ["M9", 93.296, 13.0], ["M9", 93.296, 16.5], ["M9", 93.296, 20.0], ["M9", 93.296, 23.5], ["M9", 93.296, 27.0],
    ["M9", 100.496, 13.0], ["M9", 100.496, 16.5], ["M9", 100.496, 20.0], ["M9", 100.496, 23.5], ["M9", 100.496, 27.0],
    ["M9", 136.496, 13.0], ["M9", 136.496, 16.5], ["M9", 136.496, 20.0], ["M9", 136.496, 23.5], ["M9", 136.496, 27.0],
    ["M9", 143.696, 13.0], ["M9", 143.696, 16.5], ["M9", 143.696, 20.0], ["M9", 143.696, 23.5], ["M9", 143.696, 27.0],
    ["M9", 28.496, 51.0], ["M9", 28.496, 54.5], ["M9", 28.496, 58.0], ["M9", 28.496, 61.5], ["M9", 28.496, 65.0],
    ["M9", 35.696, 51.0], ["M9", 35.696, 54.5], ["M9", 35.696, 58.0], ["M9", 35.696, 61.5], ["M9", 35.696, 65.0],
    ["M9", 71.696, 51.0], ["M9", 71.696, 54.5], ["M9", 71.696, 58.0], ["M9", 71.696, 61.5], ["M9", 71.696, 65.0],
    ["M9", 78.896, 51.0], ["M9", 78.896, 54.5], ["M9", 78.896, 58.0], ["M9", 78.896, 61.5], ["M9", 78.896, 65.0],
    ["M9", 114.896, 51.0], ["M9", 114.896, 54.5], ["M9", 114.896, 58.0], ["M9", 114.896, 61.5], ["M9", 114.896, 65.0],
    ["M9", 122.096, 51.0], ["M9", 122.096, 54.5], ["M9", 122.096, 58.0], ["M9", 122.096, 61.5], ["M9", 122.096, 65.0],
    ["M9", 158.096, 51.0], ["M9", 158.096, 54.5], ["M9", 158.096, 58.0], ["M9", 158.096, 61.5], ["M9", 158.096, 65.0],
    ["M9", 165.296, 51.0], ["M9", 165.296, 54.5], ["M9", 165.296, 58.0], ["M9", 165.296, 61.5], ["M9", 165.296, 65.0],
    ["M9", 6.896, 89.0], ["M9", 6.896, 92.5], ["M9", 6.896, 96.0], ["M9", 6.896, 99.5], ["M9", 6.896, 103.0],
    ["M9", 14.096, 89.0], ["M9", 14.096, 92.5], ["M9", 14.096, 96.0], ["M9", 14.096, 99.5], ["M9", 14.096, 103.0],
    ["M9", 50.096, 89.0], ["M9", 50.096, 92.5], ["M9", 50.096, 96.0], ["M9", 50.096, 99.5], ["M9", 50.096, 103.0],
    ["M9", 57.296, 89.0], ["M9", 57.296, 92.5], ["M9", 57.296, 96.0], ["M9", 57.296, 99.5], ["M9", 57.296, 103.0],
    ["M9", 93.296, 89.0], ["M9", 93.296, 92.5], ["M9", 93.296, 96.0], ["M9", 93.296, 99.5], ["M9", 93.296, 103.0],
    ["M9", 100.496, 89.0], ["M9", 100.496, 92.5], ["M9", 100.496, 96.0], ["M9", 100.496, 99.5], ["M9", 100.496, 103.0],
    ["M9", 136.496, 89.0], ["M9", 136.496, 92.5], ["M9", 136.496, 96.0], ["M9", 136.496, 99.5], ["M9", 136.496, 103.0],
    ["M9", 143.696, 89.0], ["M9", 143.696, 92.5], ["M9", 143.696, 96.0], ["M9", 143.696, 99.5], ["M9", 143.696, 103.0],
]
sources.VSS = [
    ["M9", 32.096, 13.0], ["M9", 32.096, 16.5], ["M9", 32.096, 20.0], ["M9", 32.096, 23.5], ["M9", 32.096, 27.0],
    ["M9", 75.296, 13.0], ["M9", 75.296, 16.5], ["M9", 75.296, 20.0], ["M9", 75.296, 23.5], ["M9", 75.296, 27.0],
    ["M9", 118.496, 13.0], ["M9", 118.496, 16.5], ["M9", 118.496, 20.0], ["M9", 118.496, 23.5], ["M9", 118.496, 27.0],
    ["M9", 161.696, 13.0], ["M9", 161.696, 16.5], ["M9", 161.696, 20.0], ["M9", 161.696, 23.5], ["M9", 161.696, 27.0],
    ["M9", 10.496, 51.0], ["M9", 10.496, 54.5], ["M9", 10.496, 58.0], ["M9", 10.496, 61.5], ["M9", 10.496, 65.0],
    ["M9", 53.696, 51.0], ["M9", 53.696, 54.5], ["M9", 53.696, 58.0], ["M9", 53.696, 61.5], ["M9", 53.696, 65.0],
    ["M9", 96.896, 51.0], ["M9", 96.896, 54.5], ["M9", 96.896, 58.0], ["M9", 96.896, 61.5], ["M9", 96.896, 65.0],
    ["M9", 140.096, 51.0], ["M9", 140.096, 54.5], ["M9", 140.096, 58.0], ["M9", 140.096, 61.5], ["M9", 140.096, 65.0],
    ["M9", 32.096, 89.0], ["M9", 32.096, 92.5], ["M9", 32.096, 96.0], ["M9", 32.096, 99.5], ["M9", 32.096, 103.0],
    ["M9", 75.296, 89.0], ["M9", 75.296, 92.5], ["M9", 75.296, 96.0], ["M9", 75.296, 99.5], ["M9", 75.296, 103.0],
    ["M9", 118.496, 89.0], ["M9", 118.496, 92.5], ["M9", 118.496, 96.0], ["M9", 118.496, 99.5], ["M9", 118.496, 103.0],
    ["M9", 161.696, 89.0], ["M9", 161.696, 92.5], ["M9", 161.696, 96.0], ["M9", 161.696, 99.5], ["M9", 161.696, 103.0],
]
