# ==============================================================================
# slvt_by_unit.tcl : SLVT cells by unit and origin, with the paths through them
# ==============================================================================

# Loads a saved layout at one corner (load_corner.tcl) and counts its
# standard cells by unit and flavour. An SLVT cell is put down to synthesis
# when the synthesized netlist already held it as SLVT, to the layout's
# resizing when synthesis gave it another flavour, and to the layout's own
# cells (clock tree, repair, hold, port and scan-enable buffers) otherwise.
# For each unit it gives how many of its SLVT cells lie on a path within
# SLVT_NEAR_PS of the setup target, and the worst endpoints of the paths
# through its SLVT cells. Taps, fill, decap cells and macros are not counted,
# as in the project's SLVT check.
#
# Inputs: JDE_ODB, JDE_CORNER, JDE_SDC (load_corner.tcl), JDE_SYNTH_NETLIST,
# JDE_OUT (the table, tab-separated), and optionally SLVT_NEAR_PS (default
# 80, a tenth of the fast grade's period) and SLVT_ENDPOINTS (default 3).

proc fail {message} {
    puts "slvt_by_unit: FAIL $message"
    exit 1
}

foreach name {JDE_ODB JDE_CORNER JDE_SDC JDE_SYNTH_NETLIST JDE_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
if {![file readable $::env(JDE_SYNTH_NETLIST)]} {
    fail "cannot read $::env(JDE_SYNTH_NETLIST)"
}
set near      [expr {[info exists ::env(SLVT_NEAR_PS)] ? $::env(SLVT_NEAR_PS) : 80.0}]
set endpoints [expr {[info exists ::env(SLVT_ENDPOINTS)] ? $::env(SLVT_ENDPOINTS) : 3}]

source [file join [file dirname [file normalize [info script]]] load_corner.tcl]
puts [format "slvt_by_unit: corner %s, wires %s" $corner $::wires]

proc plain {name} {
    string map {\\ {}} $name
}

# Units as the area breakdown names them
proc unit_of {name} {
    if {[regexp {^g_lane\[(\d+)\]\.u_(interp|tie|pattern_bank|hist_bank)\.} $name -> lane block]} {
        switch $block {
            interp       { return interpolators }
            tie          { return "tie lane $lane" }
            pattern_bank { return {pattern banks} }
            hist_bank    { return {histogram banks} }
        }
    }
    if {[regexp {^(u_[a-z]+)\.} $name -> module]} {
        switch $module {
            u_detect { return detector }
            u_timing { return {timing unit} }
            u_fit    { return {fit sequencer} }
            u_ring   -
            u_regs   { return {ring and registers} }
            u_stream { return stream }
        }
    }
    if {[string first . $name] < 0 || [regexp {^(u_gate_\w+|g_gate\[\d+\]\.u_gate_\w+|u_sync_\w+)\.} $name]} {
        return {top level}
    }
    return ""
}

# Names that the layout gives to its own cells
set inserted_kinds {
    {^(hold|eco_hold)\d*$}                                      hold
    {^(clkbuf|clkload|clkinv|cts)}                              {clock tree}
    {^scan_en_}                                                 {scan enable}
    {^(input|output)\d+$}                                       port
    {^scan_out_(buffer|gate)_\d+$}                              port
    {^(rebuffer|split|wire|max_cap|max_length|load_slew)\d+$}   repair
    {^remap\d+$}                                                repair
    {^spare_}                                                   spare
}

proc flavour_of {master} {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> suffix]} {
        return [dict get {L LVT R RVT SL SLVT} $suffix]
    }
    return ""
}

# ------------------------------------------------------------------------------
# Synthesized netlist
# ------------------------------------------------------------------------------

set handle [open $::env(JDE_SYNTH_NETLIST)]
set text [read $handle]
close $handle
set synthesized {}
foreach {- master name} [regexp -all -inline -line {^\s+([A-Za-z_]\w*)\s+(\\\S+|[^\s(]+)\s*\(} $text] {
    if {$master in {module input output inout wire reg assign}} {
        continue
    }
    dict set synthesized [plain $name] $master
}
unset text
if {[dict size $synthesized] == 0} {
    fail "no instances found in $::env(JDE_SYNTH_NETLIST)"
}

# ------------------------------------------------------------------------------
# Cells of the layout
# ------------------------------------------------------------------------------

set cells   {}
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    if {$type eq "BLOCK" || $type eq "CORE_SPACER" || $type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
        continue
    }
    set cell [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
        continue
    }
    set flavour [flavour_of $cell]
    if {$flavour eq ""} {
        lappend unknown "[$inst getName] ($cell)"
        continue
    }
    set name [plain [$inst getName]]
    if {[dict exists $synthesized $name]} {
        set unit [unit_of $name]
        if {$unit eq ""} {
            lappend unknown "$name ($cell)"
            continue
        }
        set origin [expr {[flavour_of [dict get $synthesized $name]] eq "SLVT" ? "synthesis" : "resized"}]
    } else {
        set origin ""
        foreach {pattern label} $inserted_kinds {
            if {[regexp $pattern $name]} {
                set origin $label
                break
            }
        }
        if {$origin eq "" && [regexp {^TIE(HI|LO)} $cell]} {
            set origin tie
        }
        if {$origin eq ""} {
            lappend unknown "$name ($cell)"
            continue
        }
        set unit ""
    }
    dict set cells $name [list $inst $unit $flavour $origin]
}
if {[llength $unknown]} {
    fail "[llength $unknown] cells of no known unit or kind, first [lrange $unknown 0 4]"
}

# A cell that the layout inserted takes the unit of the synthesized cells that
# it drives, through chains of inserted cells; the unit with the most sink pins
# wins. One that drives no synthesized cell takes its driver's unit.
proc sink_units {inst} {
    set name [plain [$inst getName]]
    if {[dict exists $::reach $name]} {
        return [dict get $::reach $name]
    }
    dict set ::reach $name {}
    set units {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
            continue
        }
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal]} {
                continue
            }
            set next [plain [[$sink getInst] getName]]
            if {[dict exists $::synthesized $next] && [unit_of $next] ne ""} {
                dict incr units [unit_of $next]
            } elseif {[dict exists $::cells $next]} {
                dict for {unit pins} [sink_units [$sink getInst]] {
                    dict incr units $unit $pins
                }
            }
        }
    }
    dict set ::reach $name $units
    return $units
}

proc driver_unit {inst} {
    for {set step 0} {$step < 64} {incr step} {
        set driver ""
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} {
                continue
            }
            foreach source [$net getITerms] {
                if {[$source isOutputSignal]} {
                    set driver [$source getInst]
                    break
                }
            }
            if {$driver ne ""} {
                break
            }
        }
        if {$driver eq ""} {
            return {top level}
        }
        set name [plain [$driver getName]]
        if {[dict exists $::synthesized $name] && [unit_of $name] ne ""} {
            return [unit_of $name]
        }
        set inst $driver
    }
    return {top level}
}

set reach {}
dict for {name record} $cells {
    lassign $record inst unit flavour origin
    if {$unit ne ""} {
        continue
    }
    set best ""
    set most 0
    dict for {candidate pins} [sink_units $inst] {
        if {$pins > $most} {
            set best $candidate
            set most $pins
        }
    }
    if {$best eq ""} {
        set best [driver_unit $inst]
    }
    dict set cells $name [list $inst $best $flavour $origin]
}

# ------------------------------------------------------------------------------
# Counts, slack through SLVT cells and worst endpoints
# ------------------------------------------------------------------------------

set origins {synthesis resized {clock tree} repair hold port {scan enable} tie spare}
set total   {}
set slvt    {}
set output_pins {}
set tight   {}
foreach unit [lsort -unique [lmap record [dict values $cells] {lindex $record 1}]] {
    dict set total $unit 0
    dict set tight $unit 0
    dict set output_pins $unit {}
    foreach origin $origins {
        dict set slvt [list $unit $origin] 0
    }
}

dict for {name record} $cells {
    lassign $record inst unit flavour origin
    dict incr total $unit
    if {$flavour ne "SLVT"} {
        continue
    }
    dict incr slvt [list $unit $origin]
    set worst ""
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
        dict lappend output_pins $unit $pin
    }
    if {$worst ne "" && $worst < $near} {
        dict incr tight $unit
    }
}

set out [open $::env(JDE_OUT) w]
puts $out [join [list unit cells slvt share_percent {*}[lmap origin $origins {string map {{ } _} $origin}] \
    within_[format %g $near]_ps worst_endpoints] \t]
set all_cells 0
set all_slvt 0
foreach unit [dict keys $total] {
    set count [dict get $total $unit]
    set unit_slvt 0
    foreach origin $origins {
        incr unit_slvt [dict get $slvt [list $unit $origin]]
    }
    incr all_cells $count
    incr all_slvt $unit_slvt
    set ends {}
    set pins [dict get $output_pins $unit]
    if {[llength $pins]} {
        foreach path [find_timing_paths -path_delay max -through $pins \
                          -group_path_count $endpoints -endpoint_path_count 1 -sort_by_slack] {
            lappend ends [format "%s %.1f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
        }
    }
    puts $out [join [list $unit $count $unit_slvt [format %.2f [expr {100.0 * $unit_slvt / $count}]] \
        {*}[lmap origin $origins {dict get $slvt [list $unit $origin]}] [dict get $tight $unit] [join $ends {; }]] \t]
}
close $out
if {$all_cells == 0} {
    fail "no standard cells counted"
}
puts [format "slvt_by_unit: %d of %d cells SLVT, %.2f%%, table in %s" $all_slvt $all_cells \
    [expr {100.0 * $all_slvt / $all_cells}] $::env(JDE_OUT)]
