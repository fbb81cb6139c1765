# ==============================================================================
# write_netlist.tcl : functional netlist of a saved layout stage
# ==============================================================================

# The scan outputs go, since the RTL drives them low until the chains are
# stitched, and the netlist is compared in functional mode. Taps, fill and
# decap cells carry no logic.
read_db $::env(JDE_ODB)
set block [ord::get_db_block]

set removed 0
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
if {!$removed} {
    error "write_netlist: the design has no scan outputs to take off"
}

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(JDE_NETLIST)
puts "write_netlist: $removed scan outputs taken off"
