# ==============================================================================
# write_model.tcl : Liberty timing model of the routed macro
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] libraries.tcl]

# One corner to a session, because with several loaded every model gets the
# slow corner's clock-to-output.
set corner $::env(JDE_CORNER)
foreach file [corner_libraries $corner] {
    read_liberty $file
}
read_db $::env(JDE_ODB)

# Functional mode as sign-off times it
unset -nocomplain ::env(JDE_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(JDE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(JDE_SPEF)

# The constraints must give clk_smp the level's own period.
set smp_period [get_property [get_clocks clk_smp] period]
if {abs($smp_period - $::env(JDE_SMP_PERIOD_PS)) > 0.001} {
    error "write_model: clk_smp has period $smp_period ps, not the level's $::env(JDE_SMP_PERIOD_PS) ps"
}

# The library carries the level and the cell keeps the top module, so that a
# chip instantiates jde4 from either four-lane grade.
write_timing_model -library_name $::env(JDE_LEVEL)_$corner -cell_name $::env(JDE_MACRO) $::env(JDE_LIBERTY)
