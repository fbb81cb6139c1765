# ==============================================================================
# write_sdc.tcl : constraints of one mode as the routed macro resolves them
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] libraries.tcl]

# Every corner is loaded, so that each port budget refers to the register
# nearest the mean clock arrival at all three.
set corners $::env(JDE_CORNERS)
define_corners {*}$corners
foreach corner $corners {
    foreach file [corner_libraries $corner] {
        read_liberty -corner $corner $file
    }
}
read_db $::env(JDE_ODB)
foreach corner $corners {
    read_spef -corner $corner [format $::env(JDE_SPEF) $corner]
}

unset -nocomplain ::env(JDE_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(JDE_SDC)
set_propagated_clock [all_clocks]

# The functional constraints must give clk_smp the level's own period,
# which the written view then holds as a number.
set smp_period [get_property [get_clocks clk_smp] period]
if {$::env(JDE_MODE) eq "func" && abs($smp_period - $::env(JDE_SMP_PERIOD_PS)) > 0.001} {
    error "write_sdc: clk_smp has period $smp_period ps, not the level's $::env(JDE_SMP_PERIOD_PS) ps"
}

# Worst slack by corner, to set beside sign-off's
foreach corner $corners {
    puts [format "slack %s %s setup %.1f hold %.1f" $::env(JDE_MODE) $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

write_sdc $::env(JDE_OUTPUT)

# With several corners loaded, each driving cell names the slow corner's
# library, which no other corner has, so the name is taken out.
set file [open $::env(JDE_OUTPUT)]
set text [read $file]
close $file
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
set file [open $::env(JDE_OUTPUT) w]
puts -nonewline $file $text
close $file
