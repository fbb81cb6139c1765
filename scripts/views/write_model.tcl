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

# The library carries the level's name and the cell the macro's, which the
# fast grade shares with the four-lane level.
write_timing_model -library_name $::env(JDE_LEVEL)_$corner -cell_name $::env(JDE_MACRO) $::env(JDE_LIBERTY)
