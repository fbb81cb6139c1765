# ==============================================================================
# worst_paths.tcl : worst setup endpoints of a layout, with places
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] load_corner.tcl]

puts [format "corner %s, wires %s" $corner $::wires]
report_worst_slack -max -digits 1

# One line an endpoint of the clock JDE_CLOCK: slack (ps), start and end
# pins, and the centres of the start and end cells (um)
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(JDE_OUT) w]
foreach path [find_timing_paths -path_delay max -group_path_count $::env(JDE_PATHS) \
                  -endpoint_path_count 1 -sort_by_slack] {
    set clock [get_property $path endpoint_clock]
    if {$clock eq "" || [get_full_name $clock] ne $::env(JDE_CLOCK)} {
        continue
    }
    set fields [list [get_property $path slack]]
    set places {}
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
        lappend fields [get_full_name $pin]
        set inst [$pin instance]
        set cell [expr {$inst eq "NULL" ? "NULL" : [$block findInst [get_full_name $inst]]}]
        if {$cell eq "NULL"} {
            lappend places - -
            continue
        }
        set box [$cell getBBox]
        lappend places [format %.2f [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]] \
            [format %.2f [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]]
    }
    puts $out [join [concat $fields $places] "\t"]
}
close $out
