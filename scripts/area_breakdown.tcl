# ==============================================================================
# area_breakdown.tcl : standard-cell area by unit and by kind
# ==============================================================================

proc fail {message} {
    puts "area_breakdown: FAIL $message"
    exit 1
}

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

foreach name {JDE_ODB JDE_SYNTH_NETLIST} {
    if {![file readable [need $name]]} {
        fail "cannot read [need $name]"
    }
}
set output [need JDE_OUT]

# ------------------------------------------------------------------------------
# Units and kinds
# ------------------------------------------------------------------------------

# Kinds in table order. Scan swap and resizing hold only the area that the
# layout added to a synthesized cell, whose own area stays with its kind.
set kinds {
    sequential
    {clock gates}
    {synthesized logic}
    {scan swap}
    resizing
    {repair buffers}
    {remapped logic}
    {tie copies}
    {port buffers}
    {hold buffers}
    {clock tree}
    {scan enable tree}
    {taps and endcaps}
}
set delta_kinds {{scan swap} resizing}

# Names that the layout gives to its own cells
set inserted_kinds {
    {^(hold|eco_hold)\d*$}                                      {hold buffers}
    {^(clkbuf|clkload|clkinv|cts)}                              {clock tree}
    {^scan_en_}                                                 {scan enable tree}
    {^(input|output)\d+$}                                       {port buffers}
    {^scan_out_(buffer|gate)_\d+$}                              {port buffers}
    {^(rebuffer|split|wire|max_cap|max_length|load_slew)\d+$}   {repair buffers}
    {^remap\d+$}                                                {remapped logic}
}

set sequential_masters {^(DFF|SDF|DHL|DLL|ASYNC_DFF)}
set clock_gate_masters {^ICG}
set tie_masters        {^TIE(HI|LO)}

proc plain {name} {
    string map {\\ {}} $name
}

# Cells of the synthesized netlist keep their module path in the name.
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

# ------------------------------------------------------------------------------
# Synthesized netlist
# ------------------------------------------------------------------------------

set handle [open $env(JDE_SYNTH_NETLIST)]
set text [read $handle]
close $handle

set synthesized {}
foreach {- master name} [regexp -all -inline -line {^\s+([A-Za-z_]\w*)\s+(\\\S+|[^\s(]+)\s*\(} $text] {
    if {$master in {module input output inout wire reg assign}} {
        continue
    }
    set name [plain $name]
    if {[dict exists $synthesized $name]} {
        fail "instance $name appears twice in $env(JDE_SYNTH_NETLIST)"
    }
    dict set synthesized $name $master
}
unset text
if {[dict size $synthesized] == 0} {
    fail "no instances found in $env(JDE_SYNTH_NETLIST)"
}
set unassigned {}
dict for {name master} $synthesized {
    if {[unit_of $name] eq ""} {
        lappend unassigned $name
    }
}
if {[llength $unassigned]} {
    fail "[llength $unassigned] synthesized cells belong to no unit, first [lrange $unassigned 0 4]"
}

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

read_db $env(JDE_ODB)
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set master_area {}
proc area_of {master_name} {
    if {![dict exists $::master_area $master_name]} {
        set master [$::db findMaster $master_name]
        if {$master eq "NULL"} {
            fail "master $master_name is not in the libraries of the layout"
        }
        dict set ::master_area $master_name \
            [expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}]
    }
    dict get $::master_area $master_name
}

dict for {name master} $synthesized {
    area_of $master
}

# ------------------------------------------------------------------------------
# Cell kinds
# ------------------------------------------------------------------------------

set area       {}
set count      {}
set macros     {}
set fillers    {0 0.0}
set inserted   {}
set unknown    {}
set present    {}
set unit_names {}

proc add {unit kind cells value} {
    dict incr ::count [list $unit $kind] $cells
    set key [list $unit $kind]
    if {[dict exists $::area $key]} {
        set value [expr {[dict get $::area $key] + $value}]
    }
    dict set ::area $key $value
    dict set ::unit_names $unit 1
}

foreach inst [$block getInsts] {
    set name   [plain [$inst getName]]
    set master [$inst getMaster]
    set type   [$master getType]
    set cell   [$master getName]
    set size   [area_of $cell]

    if {$type eq "CORE_SPACER"} {
        lset fillers 0 [expr {[lindex $fillers 0] + 1}]
        lset fillers 1 [expr {[lindex $fillers 1] + $size}]
        continue
    }
    if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
        add {top level} {taps and endcaps} 1 $size
        continue
    }

    if {[dict exists $synthesized $name]} {
        dict set present $name 1
        set unit [unit_of $name]
        if {$type eq "BLOCK"} {
            dict incr macros $unit
            continue
        }
        set original [dict get $synthesized $name]
        if {[regexp $clock_gate_masters $original]} {
            set kind {clock gates}
        } elseif {[regexp $sequential_masters $original]} {
            set kind sequential
        } else {
            set kind {synthesized logic}
        }
        add $unit $kind 1 [area_of $original]

        # A flop swapped for its scan twin is resized against the twin.
        set reference $original
        if {$kind eq "sequential" && [string match SDF* $cell] && ![string match SDF* $original]} {
            regsub {^DFF([HL])QN} $original {SDF\1} reference
            if {[$db findMaster $reference] eq "NULL"} {
                fail "$name: synthesized as $original, now $cell, and $original has no scan twin $reference"
            }
            add $unit {scan swap} 1 [expr {[area_of $reference] - [area_of $original]}]
        }
        if {$cell ne $reference} {
            add $unit resizing 1 [expr {$size - [area_of $reference]}]
        }
        continue
    }

    if {$type eq "BLOCK"} {
        fail "macro $name is not in the synthesized netlist"
    }
    set kind ""
    foreach {pattern label} $inserted_kinds {
        if {[regexp $pattern $name]} {
            set kind $label
            break
        }
    }
    if {$kind eq "" && [regexp $tie_masters $cell]} {
        set kind {tie copies}
    }
    if {$kind eq ""} {
        lappend unknown "$name ($cell)"
        continue
    }
    dict set inserted $name [list $inst $kind $size]
}

if {[llength $unknown]} {
    fail "[llength $unknown] cells of the layout have names of no known kind, first [lrange $unknown 0 4]"
}

# ------------------------------------------------------------------------------
# Units of inserted cells
# ------------------------------------------------------------------------------

# A cell that the layout inserted takes the unit of the synthesized cells
# (macros included) that it drives, through any chain of inserted cells. Where
# these lie in several units, the unit with the most sink pins wins, and a tie
# goes to the unit met first. A cell that drives only ports, such as an output
# buffer, takes the unit of the synthesized cell that drives it.

proc sink_units {inst} {
    set name [plain [$inst getName]]
    if {[dict exists $::reach $name]} {
        return [dict get $::reach $name]
    }
    dict set ::reach $name {}
    set units {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal]} {
                continue
            }
            set next [$sink getInst]
            set next_name [plain [$next getName]]
            if {[dict exists $::present $next_name]} {
                dict incr units [unit_of $next_name]
            } elseif {[dict exists $::inserted $next_name]} {
                dict for {unit pins} [sink_units $next] {
                    dict incr units $unit $pins
                }
            }
        }
    }
    dict set ::reach $name $units
    return $units
}

proc driver_unit {inst} {
    set seen {}
    while {1} {
        set name [plain [$inst getName]]
        if {[dict exists $seen $name]} {
            return ""
        }
        dict set seen $name 1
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
            return ""
        }
        set driver_name [plain [$driver getName]]
        if {[dict exists $::present $driver_name]} {
            return [unit_of $driver_name]
        }
        if {![dict exists $::inserted $driver_name]} {
            return ""
        }
        set inst $driver
    }
}

set reach {}
dict for {name record} $inserted {
    lassign $record inst kind size
    set units [sink_units $inst]
    set unit ""
    set best 0
    dict for {candidate pins} $units {
        if {$pins > $best} {
            set unit $candidate
            set best $pins
        }
    }
    if {$unit eq ""} {
        set unit [driver_unit $inst]
    }
    if {$unit eq ""} {
        set unit {top level}
    }
    add $unit $kind 1 $size
}

# ------------------------------------------------------------------------------
# Totals
# ------------------------------------------------------------------------------

set cell_total 0
set area_total 0.0
dict for {key value} $area {
    set area_total [expr {$area_total + $value}]
    if {[lindex $key 1] ni $delta_kinds} {
        incr cell_total [dict get $count $key]
    }
}

set macro_count 0
set macro_area  0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        incr macro_count
        set macro_area [expr {$macro_area + [area_of [[$inst getMaster] getName]]}]
    }
}

# Synthesized cells that the layout took out (buffers, remapped logic)
set removed {}
dict for {name master} $synthesized {
    if {![dict exists $present $name]} {
        dict incr removed [unit_of $name]
    }
}

# The flow reports the area of every cell but fillers against the core.
set design_area [expr {[rsz::design_area] * 1e12}]
set mismatch [expr {abs($design_area - $area_total - $macro_area)}]
if {$mismatch > 0.01} {
    fail [format "standard cells %.3f um2 and macros %.3f um2 differ from the design area %.3f um2" \
        $area_total $macro_area $design_area]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

set units {}
foreach unit {detector interpolators {timing unit}} {
    lappend units $unit
}
foreach unit [lsort -dictionary [dict keys $unit_names]] {
    if {[string match {tie lane *} $unit]} {
        lappend units $unit
    }
}
lappend units {pattern banks} {histogram banks} {fit sequencer} {ring and registers} stream {top level}
foreach unit [dict keys $unit_names] {
    if {$unit ni $units} {
        fail "unit $unit has no place in the table"
    }
}

set csv [open $output.partial w]
puts $csv "record,unit,kind,cells,value"
foreach unit $units {
    foreach kind $kinds {
        if {[dict exists $area [list $unit $kind]]} {
            puts $csv [format "area,%s,%s,%d,%.3f" $unit $kind [dict get $count [list $unit $kind]] \
                [dict get $area [list $unit $kind]]]
        }
    }
    if {[dict exists $macros $unit]} {
        puts $csv [format "macros,%s,,%d," $unit [dict get $macros $unit]]
    }
    if {[dict exists $removed $unit]} {
        puts $csv [format "removed,%s,,%d," $unit [dict get $removed $unit]]
    }
}
puts $csv [format "total,,standard cells,%d,%.3f" $cell_total $area_total]
puts $csv [format "total,,macros,%d,%.3f" $macro_count $macro_area]
puts $csv [format "total,,fillers,%d,%.3f" {*}$fillers]
puts $csv [format "total,,design area,,%.3f" $design_area]
puts $csv [format "total,,core area,,%.3f" $core_area]
if {$core_area > 0} {
    puts $csv [format "total,,utilization,,%.2f" [expr {100.0 * $design_area / $core_area}]]
} else {
    puts $csv "total,,utilization,,"
}
close $csv
file rename -force $output.partial $output

puts [format "area_breakdown: %d standard cells %.1f um2 (%d inserted), %d macros %.1f um2, core %.1f um2, %s" \
    $cell_total $area_total [dict size $inserted] $macro_count $macro_area $core_area \
    [expr {$core_area > 0 ? [format "%.2f%% utilization" [expr {100.0 * $design_area / $core_area}]] : "no core"}]]
puts "area_breakdown: wrote $output"
