# ==============================================================================
# write_netlist.tcl : functional netlist of a saved layout stage
# ==============================================================================

# Taps, fill and decap cells carry no logic.
read_db $::env(JDE_ODB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(JDE_NETLIST)
