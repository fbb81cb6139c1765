# ==============================================================================
# libraries.tcl : Liberty files of one corner
# ==============================================================================

# Standard cells of both flavours and the bank macro, whose typical view
# stands for every corner.
proc corner_libraries {corner} {
    set directory $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set files {}
    foreach vt {LVT SLVT} {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            set found [glob -nocomplain $directory/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
            if {[llength $found] != 1} {
                error "corner_libraries: found [llength $found] $group $vt libraries at corner $corner"
            }
            lappend files [lindex $found 0]
        }
    }
    lappend files $directory/fakeregfile_128x64.lib
    return $files
}
