# ==============================================================================
# jde.toml : sign-off configuration of the jitter engine
# ==============================================================================

include = "signoff/jde.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/jde.v"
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
