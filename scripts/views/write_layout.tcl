# ==============================================================================
# write_layout.tcl : LEF abstract, netlists and DEF of the routed macro
# ==============================================================================

read_db $::env(JDE_ODB)

# Every layer in use is blocked over the whole macro, pins aside.
write_abstract_lef -bloat_occupied_layers $::env(JDE_LEF)

# Taps, fill and decap cells carry no logic, so the plain netlist leaves
# them out; the netlist with supplies keeps every cell of the GDS.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(JDE_NETLIST)
write_verilog -include_pwr_gnd $::env(JDE_SUPPLY_NETLIST)

# Layout for extraction
write_def $::env(JDE_DEF)
