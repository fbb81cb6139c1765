# ==============================================================================
# load_corner.tcl : one corner's libraries, a saved layout and its wires
# ==============================================================================

# Loads JDE_ODB at the corner JDE_CORNER (SS, TT or FF) with the functional
# constraints of JDE_SDC as sign-off reads them after the tree. Wires are
# extracted once routed, else estimated from the global routes or the
# placement; the way taken is left in ::wires.

set platform $::env(FLOW_HOME)/platforms/asap7
set corner   $::env(JDE_CORNER)

foreach vt {LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
        if {[llength $found] != 1} {
            error "load_corner: found [llength $found] $group $vt libraries at corner $corner"
        }
        read_liberty [lindex $found 0]
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

if {[ord::get_db_block] eq "NULL"} {
    read_db $::env(JDE_ODB)
}
set block [ord::get_db_block]

unset -nocomplain ::env(JDE_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(JDE_SDC)
set_propagated_clock [all_clocks]

set routed 0
set guided 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
    if {[llength [$net getGuides]]} {
        set guided 1
    }
}
# The flow's wire values are for estimates alone; extraction goes by the
# kit's rules, as sign-off's does. The timer reads the extracted wires back
# from SPEF: annotated in place, they gave clock arrivals some 50 ps early
# at the slow corner against the same extraction read from its file.
if {$routed} {
    set ::wires "extracted"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    close [file tempfile spef /tmp/jde_extracted.spef]
    write_spef $spef
    read_spef $spef
    file delete $spef
    return
}
set ::env(PLATFORM_DIR) $platform
source [file join [file dirname [file dirname [file normalize [info script]]]] flow layer_rc.tcl]
if {$guided} {
    set ::wires "estimated from global routes"
    estimate_parasitics -global_routing
} else {
    set ::wires "estimated from placement"
    estimate_parasitics -placement
}
