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
    ["M9", 6.496, 13.0], ["M9", 6.496, 16.5], ["M9", 6.496, 20.0], ["M9", 6.496, 23.5], ["M9", 6.496, 27.0],
    ["M9", 12.896, 13.0], ["M9", 12.896, 16.5], ["M9", 12.896, 20.0], ["M9", 12.896, 23.5], ["M9", 12.896, 27.0],
    ["M9", 51.296, 13.0], ["M9", 51.296, 16.5], ["M9", 51.296, 20.0], ["M9", 51.296, 23.5], ["M9", 51.296, 27.0],
    ["M9", 57.696, 13.0], ["M9", 57.696, 16.5], ["M9", 57.696, 20.0], ["M9", 57.696, 23.5], ["M9", 57.696, 27.0],
    ["M9", 96.096, 13.0], ["M9", 96.096, 16.5], ["M9", 96.096, 20.0], ["M9", 96.096, 23.5], ["M9", 96.096, 27.0],
    ["M9", 102.496, 13.0], ["M9", 102.496, 16.5], ["M9", 102.496, 20.0], ["M9", 102.496, 23.5], ["M9", 102.496, 27.0],
    ["M9", 134.496, 13.0], ["M9", 134.496, 16.5], ["M9", 134.496, 20.0], ["M9", 134.496, 23.5], ["M9", 134.496, 27.0],
    ["M9", 140.896, 13.0], ["M9", 140.896, 16.5], ["M9", 140.896, 20.0], ["M9", 140.896, 23.5], ["M9", 140.896, 27.0],
    ["M9", 25.696, 51.0], ["M9", 25.696, 54.5], ["M9", 25.696, 58.0], ["M9", 25.696, 61.5], ["M9", 25.696, 65.0],
    ["M9", 32.096, 51.0], ["M9", 32.096, 54.5], ["M9", 32.096, 58.0], ["M9", 32.096, 61.5], ["M9", 32.096, 65.0],
    ["M9", 38.496, 51.0], ["M9", 38.496, 54.5], ["M9", 38.496, 58.0], ["M9", 38.496, 61.5], ["M9", 38.496, 65.0],
    ["M9", 70.496, 51.0], ["M9", 70.496, 54.5], ["M9", 70.496, 58.0], ["M9", 70.496, 61.5], ["M9", 70.496, 65.0],
    ["M9", 76.896, 51.0], ["M9", 76.896, 54.5], ["M9", 76.896, 58.0], ["M9", 76.896, 61.5], ["M9", 76.896, 65.0],
    ["M9", 115.296, 51.0], ["M9", 115.296, 54.5], ["M9", 115.296, 58.0], ["M9", 115.296, 61.5], ["M9", 115.296, 65.0],
    ["M9", 121.696, 51.0], ["M9", 121.696, 54.5], ["M9", 121.696, 58.0], ["M9", 121.696, 61.5], ["M9", 121.696, 65.0],
    ["M9", 160.096, 51.0], ["M9", 160.096, 54.5], ["M9", 160.096, 58.0], ["M9", 160.096, 61.5], ["M9", 160.096, 65.0],
    ["M9", 166.496, 51.0], ["M9", 166.496, 54.5], ["M9", 166.496, 58.0], ["M9", 166.496, 61.5], ["M9", 166.496, 65.0],
    ["M9", 6.496, 89.0], ["M9", 6.496, 92.5], ["M9", 6.496, 96.0], ["M9", 6.496, 99.5], ["M9", 6.496, 103.0],
    ["M9", 12.896, 89.0], ["M9", 12.896, 92.5], ["M9", 12.896, 96.0], ["M9", 12.896, 99.5], ["M9", 12.896, 103.0],
    ["M9", 51.296, 89.0], ["M9", 51.296, 92.5], ["M9", 51.296, 96.0], ["M9", 51.296, 99.5], ["M9", 51.296, 103.0],
    ["M9", 57.696, 89.0], ["M9", 57.696, 92.5], ["M9", 57.696, 96.0], ["M9", 57.696, 99.5], ["M9", 57.696, 103.0],
    ["M9", 96.096, 89.0], ["M9", 96.096, 92.5], ["M9", 96.096, 96.0], ["M9", 96.096, 99.5], ["M9", 96.096, 103.0],
    ["M9", 102.496, 89.0], ["M9", 102.496, 92.5], ["M9", 102.496, 96.0], ["M9", 102.496, 99.5], ["M9", 102.496, 103.0],
    ["M9", 134.496, 89.0], ["M9", 134.496, 92.5], ["M9", 134.496, 96.0], ["M9", 134.496, 99.5], ["M9", 134.496, 103.0],
    ["M9", 140.896, 89.0], ["M9", 140.896, 92.5], ["M9", 140.896, 96.0], ["M9", 140.896, 99.5], ["M9", 140.896, 103.0],
]
sources.VSS = [
    ["M9", 28.896, 13.0], ["M9", 28.896, 16.5], ["M9", 28.896, 20.0], ["M9", 28.896, 23.5], ["M9", 28.896, 27.0],
    ["M9", 35.296, 13.0], ["M9", 35.296, 16.5], ["M9", 35.296, 20.0], ["M9", 35.296, 23.5], ["M9", 35.296, 27.0],
    ["M9", 73.696, 13.0], ["M9", 73.696, 16.5], ["M9", 73.696, 20.0], ["M9", 73.696, 23.5], ["M9", 73.696, 27.0],
    ["M9", 80.096, 13.0], ["M9", 80.096, 16.5], ["M9", 80.096, 20.0], ["M9", 80.096, 23.5], ["M9", 80.096, 27.0],
    ["M9", 112.096, 13.0], ["M9", 112.096, 16.5], ["M9", 112.096, 20.0], ["M9", 112.096, 23.5], ["M9", 112.096, 27.0],
    ["M9", 118.496, 13.0], ["M9", 118.496, 16.5], ["M9", 118.496, 20.0], ["M9", 118.496, 23.5], ["M9", 118.496, 27.0],
    ["M9", 124.896, 13.0], ["M9", 124.896, 16.5], ["M9", 124.896, 20.0], ["M9", 124.896, 23.5], ["M9", 124.896, 27.0],
    ["M9", 156.896, 13.0], ["M9", 156.896, 16.5], ["M9", 156.896, 20.0], ["M9", 156.896, 23.5], ["M9", 156.896, 27.0],
    ["M9", 163.296, 13.0], ["M9", 163.296, 16.5], ["M9", 163.296, 20.0], ["M9", 163.296, 23.5], ["M9", 163.296, 27.0],
    ["M9", 9.696, 51.0], ["M9", 9.696, 54.5], ["M9", 9.696, 58.0], ["M9", 9.696, 61.5], ["M9", 9.696, 65.0],
    ["M9", 16.096, 51.0], ["M9", 16.096, 54.5], ["M9", 16.096, 58.0], ["M9", 16.096, 61.5], ["M9", 16.096, 65.0],
    ["M9", 48.096, 51.0], ["M9", 48.096, 54.5], ["M9", 48.096, 58.0], ["M9", 48.096, 61.5], ["M9", 48.096, 65.0],
    ["M9", 54.496, 51.0], ["M9", 54.496, 54.5], ["M9", 54.496, 58.0], ["M9", 54.496, 61.5], ["M9", 54.496, 65.0],
    ["M9", 92.896, 51.0], ["M9", 92.896, 54.5], ["M9", 92.896, 58.0], ["M9", 92.896, 61.5], ["M9", 92.896, 65.0],
    ["M9", 99.296, 51.0], ["M9", 99.296, 54.5], ["M9", 99.296, 58.0], ["M9", 99.296, 61.5], ["M9", 99.296, 65.0],
    ["M9", 137.696, 51.0], ["M9", 137.696, 54.5], ["M9", 137.696, 58.0], ["M9", 137.696, 61.5], ["M9", 137.696, 65.0],
    ["M9", 144.096, 51.0], ["M9", 144.096, 54.5], ["M9", 144.096, 58.0], ["M9", 144.096, 61.5], ["M9", 144.096, 65.0],
    ["M9", 28.896, 89.0], ["M9", 28.896, 92.5], ["M9", 28.896, 96.0], ["M9", 28.896, 99.5], ["M9", 28.896, 103.0],
    ["M9", 35.296, 89.0], ["M9", 35.296, 92.5], ["M9", 35.296, 96.0], ["M9", 35.296, 99.5], ["M9", 35.296, 103.0],
    ["M9", 73.696, 89.0], ["M9", 73.696, 92.5], ["M9", 73.696, 96.0], ["M9", 73.696, 99.5], ["M9", 73.696, 103.0],
    ["M9", 80.096, 89.0], ["M9", 80.096, 92.5], ["M9", 80.096, 96.0], ["M9", 80.096, 99.5], ["M9", 80.096, 103.0],
    ["M9", 112.096, 89.0], ["M9", 112.096, 92.5], ["M9", 112.096, 96.0], ["M9", 112.096, 99.5], ["M9", 112.096, 103.0],
    ["M9", 118.496, 89.0], ["M9", 118.496, 92.5], ["M9", 118.496, 96.0], ["M9", 118.496, 99.5], ["M9", 118.496, 103.0],
    ["M9", 124.896, 89.0], ["M9", 124.896, 92.5], ["M9", 124.896, 96.0], ["M9", 124.896, 99.5], ["M9", 124.896, 103.0],
    ["M9", 156.896, 89.0], ["M9", 156.896, 92.5], ["M9", 156.896, 96.0], ["M9", 156.896, 99.5], ["M9", 156.896, 103.0],
    ["M9", 163.296, 89.0], ["M9", 163.296, 92.5], ["M9", 163.296, 96.0], ["M9", 163.296, 99.5], ["M9", 163.296, 103.0],
]
