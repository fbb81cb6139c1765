# ==============================================================================
# power_ratio_flat.tcl : the power check against one activity for every load
# ==============================================================================

# Idle, quarter and full load all take the idle activity, so both ratios are
# 100%, and the check must fail them.

set ::env(JDE_ACTIVITY_QUARTER) $::env(JDE_ACTIVITY_IDLE)
set ::env(JDE_ACTIVITY_FULL)    $::env(JDE_ACTIVITY_IDLE)

set ::keep_running 1
source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] checks power_ratio.tcl]

if {$verdict ne "FAIL"} {
    puts "power_ratio_flat: the check passed equal activity at every load"
    exit 1
}
puts "power_ratio_flat: the check failed equal activity at every load, as it must"
