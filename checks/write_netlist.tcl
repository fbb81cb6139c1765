# ==============================================================================
# write_netlist.tcl : netlist of a saved layout stage, scan ports kept
# ==============================================================================

if {![file readable $::env(JDE_ODB)]} {
    error "write_netlist: no database $::env(JDE_ODB)"
}
read_db $::env(JDE_ODB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(JDE_NETLIST)
