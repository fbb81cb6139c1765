# ==============================================================================
# spare_list.tcl : list of spare cells, read, written and proved
# ==============================================================================

set ::spare_list_header "# Spare cells for later metal-only changes: cell, group, unit, type"

# ------------------------------------------------------------------------------
# File
# ------------------------------------------------------------------------------

# Cells {name group unit type} in file order
proc spare_list_write {path cells} {
    set handle [open $path.partial w]
    puts $handle $::spare_list_header
    foreach cell $cells {
        puts $handle [join $cell " "]
    }
    close $handle
    file rename -force $path.partial $path
}

# The list that a check is given
proc spare_list_path {} {
    if {![info exists ::env(JDE_SPARES)] || $::env(JDE_SPARES) eq ""} {
        error "JDE_SPARES names no spare list"
    }
    return $::env(JDE_SPARES)
}

# Group, unit and type by cell name. A file without the header, or with a
# line that does not read as four fields, is an error, never an empty list.
proc spare_list_read {path} {
    if {![file isfile $path] || ![file readable $path]} {
        error "no readable spare list at $path"
    }
    set handle [open $path]
    set lines [split [string trimright [read $handle] \n] \n]
    close $handle
    if {[lindex $lines 0] ne $::spare_list_header} {
        error "$path does not begin with the header '$::spare_list_header'"
    }
    set cells {}
    set number 1
    foreach line [lrange $lines 1 end] {
        incr number
        if {![regexp {^(\S+) ([0-9]+) (\S+) (\S+)$} $line -> name group unit type]} {
            error "$path line $number does not read as cell, group, unit and type: '$line'"
        }
        if {[dict exists $cells $name]} {
            error "$path lists $name twice"
        }
        dict set cells $name [list $group $unit $type]
    }
    return $cells
}

# ------------------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------------------

proc spare_tie_driver {net} {
    if {[llength [$net getBTerms]]} {
        return ""
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    if {[llength $drivers] != 1 || ![regexp {^TIE(HI|LO)} [[[lindex $drivers 0] getMaster] getName]]} {
        return ""
    }
    return [lindex $drivers 0]
}

# Reasons why a listed cell is no spare. A spare has the listed type, every
# input on a net driven by a tie cell alone, and no output that reaches a
# pin or a port, so it is also on no scan chain. A tie cell drives listed
# cells alone.
proc spare_cell_faults {block cells name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        return [list "not in the layout"]
    }
    set master [[$inst getMaster] getName]
    set faults {}
    if {$master ne [lindex [dict get $cells $name] 2]} {
        lappend faults "a $master, listed as [lindex [dict get $cells $name] 2]"
    }
    set tie [regexp {^TIE(HI|LO)} $master]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net eq "NULL"} continue
            set loads {}
            foreach bterm [$net getBTerms] {
                lappend loads "port [$bterm getName]"
            }
            foreach sink [$net getITerms] {
                if {![$sink isInputSignal]} continue
                set load [$sink getInst]
                if {$tie && [dict exists $cells [$load getName]]} continue
                lappend loads "[$load getName]/[[$sink getMTerm] getName]"
            }
            if {[llength $loads]} {
                lappend faults "$pin drives [llength $loads] loads ([lindex $loads 0])"
            }
        } elseif {$net eq "NULL"} {
            lappend faults "$pin open"
        } elseif {[spare_tie_driver $net] eq ""} {
            set source [expr {[llength [$net getBTerms]] ? "a port" : "no tie cell"}]
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal]} {
                    set source [[$driver getInst] getName]
                }
            }
            if {$pin eq "SI"} {
                lappend faults "SI on the scan chain from $source"
            } else {
                lappend faults "$pin on [$net getName] from $source"
            }
        }
    }
    return $faults
}

# "name (reasons)" of every listed cell that is no spare
proc spare_list_faults {block cells} {
    set found {}
    foreach name [dict keys $cells] {
        set faults [spare_cell_faults $block $cells $name]
        if {[llength $faults]} {
            lappend found "$name ([join $faults {, }])"
        }
    }
    return $found
}

# A layout stage fails on an empty list and on a listed cell that is gone or
# is no spare any more.
proc spare_list_verify {block path stage} {
    set cells [spare_list_read $path]
    if {![dict size $cells]} {
        error "$stage: the spare list [file tail $path] is empty"
    }
    set faults [spare_list_faults $block $cells]
    if {[llength $faults]} {
        error "$stage: [llength $faults] listed cells are no spares: [lrange $faults 0 4]"
    }
    return $cells
}

# Instance names without the database's escapes, for matching the timer's
# names against the list
proc spare_plain_names {cells} {
    set names {}
    foreach name [dict keys $cells] {
        dict set names [string map {\\ {}} $name] 1
    }
    return $names
}
