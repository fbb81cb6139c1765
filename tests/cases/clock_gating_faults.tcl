# ==============================================================================
# clock_gating_faults.tcl : the gating check against always-enabled lane gates
# ==============================================================================

# Ties the enable of every clock gate in the lanes high, so that the lane
# flops pass only gates that never stop, and expects the check to fail.

read_db $::env(JDE_ODB)
set db    [ord::get_db]
set block [ord::get_db_block]

set tie  [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_L] spoiled_tie]
set high [odb::dbNet_create $block spoiled_high]
[$tie findITerm H] connect $high

set spoiled 0
foreach inst [$block getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
    if {![regexp {^g_(gate|lane)\\?\[} [$inst getName]]} continue
    set enable [$inst findITerm ENA]
    $enable disconnect
    $enable connect $high
    incr spoiled
}
puts "clock_gating_faults: $spoiled lane clock gates tied always on"

set ::keep_running 1
source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] checks clock_gating.tcl]

if {$verdict ne "FAIL" || ![dict exists $ungated g_lane\[0\].u_interp]} {
    puts "clock_gating_faults: the check passed always-enabled lane gates"
    exit 1
}
puts "clock_gating_faults: the check failed always-enabled lane gates, as it must"
