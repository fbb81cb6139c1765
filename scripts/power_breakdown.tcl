# ==============================================================================
# power_breakdown.tcl : standard-cell power by unit and by kind
# ==============================================================================

set kinds        {clock register combinational leakage}
set min_coverage 99.0
set max_mismatch 0.5
set list_length  20

proc fail {message} {
    puts "power_breakdown: FAIL $message"
    exit 1
}

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

proc readable {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    return $path
}

# Every input is looked for before the first one is read.
set libraries [need JDE_LIBS]
foreach liberty $libraries {
    readable $liberty
}
set database [readable [need JDE_ODB]]
set sdc      [readable [need JDE_SDC]]
set spef     [readable [need JDE_SPEF]]
set scope    [need JDE_SCOPE]
set output   [need JDE_BREAKDOWN]
set phases   [need JDE_PHASES]
set activity {}
foreach phase $phases {
    dict set activity $phase [readable [need JDE_ACTIVITY_[string toupper $phase]]]
}
if {[info exists ::env(JDE_DETAIL_PHASE)]} {
    set detail $::env(JDE_DETAIL_PHASE)
} elseif {"quarter" in $phases} {
    set detail quarter
} else {
    set detail [lindex $phases 0]
}
if {$detail ni $phases} {
    fail "detail phase $detail is not among the phases $phases"
}

# ------------------------------------------------------------------------------
# Design, constraints and parasitics
# ------------------------------------------------------------------------------

foreach liberty $libraries {
    read_liberty $liberty
}
read_db $database
read_sdc $sdc
read_spef $spef

set corner [sta::cmd_corner]
set period [sta::time_ui_sta [get_property [get_clocks clk_smp] period]]
set pins   [get_pins -hierarchical *]

# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------

set blocks {interp interpolator tie TIE pattern_bank {pattern bank} hist_bank {histogram bank}}
set lanes  {}
foreach inst [get_cells *] {
    if {[regexp {^g_lane\[(\d+)\]\.} [get_full_name $inst] -> lane]} {
        dict set lanes $lane 1
    }
}
set units {detector}
foreach lane [lsort -integer [dict keys $lanes]] {
    foreach label [dict values $blocks] {
        lappend units "lane $lane $label"
    }
}
lappend units {timing unit} stream fit registers ring {top level} {clock tree}

proc clock_network {inst} {
    set outputs [get_pins -of_objects $inst -filter "direction==output"]
    if {![llength $outputs]} {
        return 0
    }
    foreach pin $outputs {
        if {![sta::is_clock $pin]} {
            return 0
        }
    }
    return 1
}

# Synthesis keeps the module path in each cell name, while the layout names
# its own cells at the top. Clock gates that synthesis inferred stay with
# their unit, and the wrappers' gates with their enable logic go to the tree.
proc unit_of {name clock} {
    set top {u_detect detector u_timing {timing unit} u_stream stream u_fit fit u_regs registers u_ring ring}
    if {[regexp {^g_lane\[(\d+)\]\.u_(interp|tie|pattern_bank|hist_bank)\.} $name -> lane block]} {
        return "lane $lane [dict get $::blocks $block]"
    }
    if {[regexp {^(u_[a-z]+)\.} $name -> module] && [dict exists $top $module]} {
        return [dict get $top $module]
    }
    if {[regexp {^(u_gate_[a-z]+|g_gate\[\d+\]\.u_gate_lane)\.} $name]} {
        return {clock tree}
    }
    if {[regexp {^u_sync_\w+\.} $name]} {
        return {top level}
    }
    if {[string first . $name] >= 0} {
        return ""
    }
    if {$clock} {
        return {clock tree}
    }
    return {top level}
}

# Origin of a cell named at the top
proc origin_of {name} {
    foreach {pattern origin} {
        {^input\d+$}          {input buffer}
        {^output\d+$}         {output buffer}
        {^hold\d+$}           {hold buffer}
        {^(rebuffer|load_slew)\d+$} {repair buffer}
        {^remap\d+$}          {remapped gate}
        {^scan_}              {scan enable and output}
        {^u_sync_}            {reset synchronizer}
        {^_\d+_(_\d+)?$}      {synthesized logic}
    } {
        if {[regexp $pattern $name]} {
            return $origin
        }
    }
    return other
}

set cells      {}
set count      {}
set registers  {}
set macros     0
set physical   0
set unassigned {}
foreach inst [get_cells *] {
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        incr physical
        continue
    }
    if {[get_property $inst liberty_cell] eq ""} {
        fail "cell $master of $name has no Liberty view"
    }
    if {[get_property $inst is_memory] || [get_property $inst is_macro]} {
        incr macros
        continue
    }
    set clock [clock_network $inst]
    set unit [unit_of $name $clock]
    if {$unit eq ""} {
        lappend unassigned $name
        continue
    }
    if {$clock} {
        set class clock
    } elseif {[get_property $inst is_sequential]} {
        set class register
        lappend registers $inst
    } else {
        set class logic
    }
    lappend cells [list $inst $name $unit $class]
    dict incr count $unit
}
if {[llength $unassigned]} {
    fail "[llength $unassigned] cells belong to no unit, first [lrange $unassigned 0 4]"
}
foreach unit $units {
    if {![dict exists $count $unit]} {
        fail "unit $unit has no cells"
    }
}
puts [format "power_breakdown: %d standard cells in %d units, %d macros and %d physical cells left out" \
    [llength $cells] [llength $units] $macros $physical]

# Register pins that carry no clock, whose activity the second pass stills
set data_pins {}
foreach inst $registers {
    foreach pin [get_pins -of_objects $inst] {
        if {![get_property $pin is_register_clock]} {
            lappend data_pins $pin
        }
    }
}

# ------------------------------------------------------------------------------
# Clock tree cells by first-level gate
# ------------------------------------------------------------------------------

# The first-level gate of a clock cell is the clock gate nearest the port on
# its path from clk_smp. A cell with a second clock gate between it and that
# gate is counted apart, since it runs only while both are enabled.
proc clock_driver {inst} {
    foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
        if {![sta::is_clock $pin]} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            return [get_cells -of_objects $driver]
        }
    }
    return ""
}

proc clock_port {inst} {
    foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
        if {[sta::is_clock $pin]} {
            foreach port [get_ports -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
                return [get_full_name $port]
            }
        }
    }
    return "no port"
}

proc clock_branch {inst} {
    set gates {}
    set top $inst
    set current [clock_driver $inst]
    while {$current ne ""} {
        if {[string match ICG* [get_property $current ref_name]]} {
            lappend gates $current
        }
        set top $current
        set current [clock_driver $current]
    }
    if {![llength $gates]} {
        return "root of [clock_port $top]"
    }
    set name [get_full_name [lindex $gates end]]
    set unit [unit_of $name 1]
    regsub {\.u_cell$} $name {} name
    if {$unit ne {clock tree}} {
        set name "$unit gates"
    }
    if {[llength $gates] > 1} {
        return "$name, below unit gates"
    }
    return $name
}

set branches {}
foreach cell $cells {
    lassign $cell inst name unit class
    if {$unit eq {clock tree}} {
        dict set branches $name [clock_branch $inst]
    }
}

# ------------------------------------------------------------------------------
# Connections of top-level cells
# ------------------------------------------------------------------------------

# Units that a top-level cell joins, found through other top-level cells up
# to the first unit cell, port or macro on each side (1: cell, 2: direction
# of its own pins, 3: direction of the far pins).
proc reach {inst own far} {
    set found {}
    set seen [dict create [get_full_name $inst] 1]
    set todo [list $inst]
    while {[llength $todo]} {
        set todo [lassign $todo current]
        foreach pin [get_pins -of_objects $current -filter "direction==$own"] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} {
                continue
            }
            if {[llength [get_ports -quiet -of_objects $net]]} {
                dict set found port 1
            }
            foreach other [get_pins -quiet -of_objects $net -filter "direction==$far"] {
                set next [get_cells -of_objects $other]
                set name [get_full_name $next]
                if {[get_property $next is_memory] || [get_property $next is_macro]} {
                    dict set found bank 1
                    continue
                }
                set unit [unit_of $name [clock_network $next]]
                if {$unit ne {top level}} {
                    dict set found $unit 1
                } elseif {![dict exists $seen $name]} {
                    dict set seen $name 1
                    lappend todo $next
                }
            }
        }
    }
    set list [lsort [dict keys $found]]
    if {![llength $list]} {
        return none
    }
    if {[llength $list] > 4} {
        return "[join [lrange $list 0 1] {, }] and [expr {[llength $list] - 2}] more"
    }
    return [join $list {, }]
}

set links {}
foreach cell $cells {
    lassign $cell inst name unit class
    if {$unit eq {top level}} {
        dict set links $name "[origin_of $name] | [reach $inst input output] | [reach $inst output input]"
    }
}

# ------------------------------------------------------------------------------
# Power per phase
# ------------------------------------------------------------------------------

proc annotated_share {} {
    sta::redirect_string_begin
    report_activity_annotation
    set text [sta::redirect_string_end]
    if {![regexp -line {^unannotated\s+(\d+)} $text -> missing]} {
        fail "cannot read the activity annotation report"
    }
    expr {100.0 * ([llength $::pins] - $missing) / [llength $::pins]}
}

proc report_groups {} {
    sta::redirect_string_begin
    report_power -format json -digits 9
    set text [sta::redirect_string_end]
    set groups {}
    foreach {- group total} [regexp -all -inline {"(\w+)":\s*\{[^\}]*"total":\s*([-0-9.eE+]+)} $text] {
        dict set groups $group $total
    }
    foreach group {Sequential Combinational Clock Macro Pad Total} {
        if {![dict exists $groups $group]} {
            fail "the power report has no group $group"
        }
    }
    return $groups
}

proc add {table key value} {
    upvar $table sums
    if {[dict exists $sums {*}$key]} {
        set value [expr {[dict get $sums {*}$key] + $value}]
    }
    dict set sums {*}$key $value
}

proc close_to {value reference} {
    expr {abs($value - $reference) <= 0.01 * $::max_mismatch * abs($reference) + 1e-12}
}

set power   {}
set totals  {}
set linked  {}
set branch_power {}
set ranking {}
foreach phase $phases {
    set path [dict get $activity $phase]
    unset_power_activity -input_ports [all_inputs] -pins $pins
    if {[catch {read_saif -scope $scope $path} message]} {
        fail "$phase activity [file tail $path] cannot be read at scope $scope ($message)"
    }
    set coverage [annotated_share]
    if {$coverage < $min_coverage} {
        fail [format "%s activity %s covers %.1f%% of the pins, under %.0f%%" \
            $phase [file tail $path] $coverage $min_coverage]
    }

    set groups [report_groups]
    set total [expr {[dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad]}]
    dict set totals $phase $total

    # Internal, switching and leakage of each cell. Switching is that of the
    # nets the cell drives.
    set classes {}
    set register_internal {}
    foreach cell $cells {
        lassign $cell inst name unit class
        lassign [sta::instance_power $inst $corner] internal switching leakage all
        add classes $class $all
        add power [list $phase $unit leakage] $leakage
        add power [list $phase $unit total] $all
        switch $class {
            clock {
                add power [list $phase $unit clock] [expr {$internal + $switching}]
                add power [list $phase $unit clock_cells] [expr {$internal + $switching}]
            }
            register {
                add power [list $phase $unit combinational] $switching
                dict set register_internal $name $internal
            }
            logic {
                add power [list $phase $unit combinational] [expr {$internal + $switching}]
            }
        }
        if {$phase eq $detail} {
            lappend ranking [list $name $unit $class $internal $switching $all]
        }
        if {[dict exists $links $name]} {
            add linked [list [dict get $links $name] $phase] $all
        }
        if {[dict exists $branches $name]} {
            add branch_power [list [dict get $branches $name] $phase] $all
        }
    }

    # The same cell classes as the report's groups
    foreach {class group} {clock Clock register Sequential logic Combinational} {
        set sum [expr {[dict exists $classes $class] ? [dict get $classes $class] : 0.0}]
        if {![close_to $sum [dict get $groups $group]]} {
            fail [format "%s: %s cells give %.4f mW, the report's %s group %.4f mW" \
                $phase $class [expr {1e3 * $sum}] $group [expr {1e3 * [dict get $groups $group]}]]
        }
    }

    # Largest data nets, while this phase's activities stand. A net's
    # switching is that of its driver, so a cell of one output gives it
    # exactly. Clock nets stand in the tree's row and are left out here.
    if {$phase eq $detail} {
        set nets {}
        foreach row [lsort -real -decreasing -index 4 $ranking] {
            lassign $row name unit class internal switching all
            if {$class eq "clock"} {
                continue
            }
            set outputs [get_pins -of_objects [get_cells $name] -filter "direction==output"]
            if {[llength $outputs] != 1} {
                continue
            }
            set net [get_nets -of_objects [lindex $outputs 0]]
            set loads [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
            incr loads [llength [get_ports -quiet -of_objects $net]]
            lassign [get_property [lindex $outputs 0] activity] density
            set joins ""
            if {[dict exists $links $name]} {
                set joins [string trim [join [lrange [split [dict get $links $name] |] 1 end] >]]
            }
            lappend nets [format "%-56s %-22s %6d %9.3f %9.2f %s" "[get_full_name $net] ($name)" $unit $loads \
                [expr {$density * $period}] [expr {1e6 * $switching}] $joins]
            if {[llength $nets] >= $list_length} {
                break
            }
        }
    }

    # Activity of register pins for the lists, before the second pass
    if {$phase eq $detail} {
        foreach inst $registers {
            set clock_edges 0.0
            set toggles 0.0
            foreach pin [get_pins -of_objects $inst] {
                lassign [get_property $pin activity] density
                if {[get_property $pin is_register_clock]} {
                    set clock_edges [expr {$density * $::period / 2.0}]
                } elseif {[get_property $pin direction] eq "output"} {
                    set toggles [expr {$toggles + $density * $::period}]
                }
            }
            dict set register_activity [get_full_name $inst] [list $clock_edges $toggles]
        }
    }

    # Second pass with every register pin but the clock still, at its own
    # duty so that state-dependent tables weigh the same. What a register
    # then draws is the internal power of its clock pin. The tool gives the
    # duty to three places only, so a register whose data never moves can
    # come out a little above its first figure, and is then held to it.
    # Duties are all read before the first is set, since a read after a set
    # propagates the activities of the whole design again.
    set duties {}
    foreach pin $data_pins {
        lappend duties [lindex [get_property $pin activity] 1]
    }
    foreach pin $data_pins duty $duties {
        set_power_activity -pins $pin -density 0 -duty $duty
    }
    set held 0
    foreach cell $cells {
        lassign $cell inst name unit class
        if {$class ne "register"} {
            continue
        }
        set internal [dict get $register_internal $name]
        set clock_pin [lindex [sta::instance_power $inst $corner] 0]
        if {$clock_pin > $internal} {
            if {![close_to $clock_pin $internal]} {
                fail [format "%s: clock pin of %s draws %.4g W, more than the register's %.4g W" \
                    $phase $name $clock_pin $internal]
            }
            set clock_pin $internal
            incr held
        }
        add power [list $phase $unit clock] $clock_pin
        add power [list $phase $unit clock_pins] $clock_pin
        add power [list $phase $unit register] [expr {$internal - $clock_pin}]
        if {$phase eq $detail} {
            dict set clock_pins $name $clock_pin
        }
    }

    # Units and kinds against the report's total
    set unit_sum 0.0
    set kind_sum 0.0
    foreach unit $units {
        set row 0.0
        foreach kind [concat $kinds clock_cells clock_pins] {
            if {![dict exists $power $phase $unit $kind]} {
                dict set power $phase $unit $kind 0.0
            }
        }
        foreach kind $kinds {
            set row [expr {$row + [dict get $power $phase $unit $kind]}]
        }
        if {![close_to $row [dict get $power $phase $unit total]]} {
            fail [format "%s: the kinds of %s add up to %.4f mW, its cells to %.4f mW" \
                $phase $unit [expr {1e3 * $row}] [expr {1e3 * [dict get $power $phase $unit total]}]]
        }
        set unit_sum [expr {$unit_sum + [dict get $power $phase $unit total]}]
        set kind_sum [expr {$kind_sum + $row}]
    }
    foreach {what sum} [list units $unit_sum kinds $kind_sum] {
        if {![close_to $sum $total]} {
            fail [format "%s: the %s add up to %.4f mW, the report gives %.4f mW of standard cells" \
                $phase $what [expr {1e3 * $sum}] [expr {1e3 * $total}]]
        }
    }
    puts [format "power_breakdown: %-7s %8.3f mW standard cells, units %8.3f mW, kinds %8.3f mW" \
        $phase [expr {1e3 * $total}] [expr {1e3 * $unit_sum}] [expr {1e3 * $kind_sum}]]
    puts [format "power_breakdown: %-7s %s, %.1f%% of pins annotated, %d registers held to their first figure" \
        "" [file tail $path] $coverage $held]
}

# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

if {"full" in $phases} {
    set reference full
    set share_label "% full"
} else {
    set reference ""
    set share_label "% own"
}

proc share {phase value} {
    set base [dict get $::totals [expr {$::reference eq "" ? $phase : $::reference}]]
    expr {$base > 0.0 ? 100.0 * $value / $base : 0.0}
}

proc mw {value} {
    format %.3f [expr {1e3 * $value}]
}

set csv [open $output.csv.partial w]
set columns [concat $kinds clock_cells clock_pins total]
puts $csv "phase,unit,cells,clock_mW,register_mW,combinational_mW,leakage_mW,clock_cells_mW,clock_pins_mW,total_mW,share_of_phase_pct,share_of_full_pct"
foreach phase $phases {
    foreach unit [concat $units [list {standard cells}]] {
        if {$unit eq {standard cells}} {
            set cell_count [llength $cells]
            set values {}
            foreach kind $columns {
                set sum 0.0
                foreach other $units {
                    set sum [expr {$sum + [dict get $power $phase $other $kind]}]
                }
                lappend values $sum
            }
        } else {
            set cell_count [dict get $count $unit]
            set values {}
            foreach kind $columns {
                lappend values [dict get $power $phase $unit $kind]
            }
        }
        set full_share ""
        if {$reference ne ""} {
            set full_share [format %.2f [share $phase [lindex $values end]]]
        }
        puts $csv [join [list $phase $unit $cell_count {*}[lmap value $values {format %.4f [expr {1e3 * $value}]}] \
            [format %.2f [expr {100.0 * [lindex $values end] / [dict get $totals $phase]}]] $full_share] ,]
    }
}
close $csv

set text [open $output.txt.partial w]
puts $text "Standard-cell power by unit and by kind"
puts $text ""
puts $text "Design       $database"
puts $text "Parasitics   $spef"
puts $text "Scope        $scope"
foreach phase $phases {
    puts $text [format "%-12s %s" $phase [dict get $activity $phase]]
}
puts $text ""

# By unit
set header [format "%-24s %6s" Unit Cells]
foreach phase $phases {
    append header [format " %9s %6s" "$phase mW" $share_label]
}
if {$reference ne ""} {
    foreach phase $phases {
        if {$phase ne $reference} {
            append header [format " %13s" "$phase/full"]
        }
    }
}
puts $text $header
puts $text [string repeat - [string length $header]]
foreach unit [concat $units [list {standard cells}]] {
    if {$unit eq {standard cells}} {
        puts $text [string repeat - [string length $header]]
        set line [format "%-24s %6d" $unit [llength $cells]]
        set row {}
        foreach phase $phases {
            dict set row $phase [dict get $totals $phase]
        }
    } else {
        set line [format "%-24s %6d" $unit [dict get $count $unit]]
        set row {}
        foreach phase $phases {
            dict set row $phase [dict get $power $phase $unit total]
        }
    }
    foreach phase $phases {
        append line [format " %9s %6.1f" [mw [dict get $row $phase]] [share $phase [dict get $row $phase]]]
    }
    if {$reference ne ""} {
        foreach phase $phases {
            if {$phase ne $reference} {
                set base [dict get $row $reference]
                append line [format " %12.1f%%" [expr {$base > 0.0 ? 100.0 * [dict get $row $phase] / $base : 0.0}]]
            }
        }
    }
    puts $text $line
}
puts $text ""

# By kind
set header [format "%-24s" Kind]
foreach phase $phases {
    append header [format " %9s %6s" "$phase mW" $share_label]
}
puts $text $header
puts $text [string repeat - [string length $header]]
foreach kind $kinds label {{clock network} {register internal} {combinational switching} leakage} {
    set line [format "%-24s" $label]
    foreach phase $phases {
        set sum 0.0
        foreach unit $units {
            set sum [expr {$sum + [dict get $power $phase $unit $kind]}]
        }
        append line [format " %9s %6.1f" [mw $sum] [share $phase $sum]]
    }
    puts $text $line
}
puts $text ""

# Units by kind, for every phase
foreach phase $phases {
    set header [format "%-24s %9s %9s %9s %9s %9s %9s %9s" "Unit, $phase (mW)" Clock Register Comb Leakage \
        "Clk cells" "Clk pins" Total]
    puts $text $header
    puts $text [string repeat - [string length $header]]
    foreach unit $units {
        set line [format "%-24s" $unit]
        foreach kind $columns {
            append line [format " %9s" [mw [dict get $power $phase $unit $kind]]]
        }
        puts $text $line
    }
    puts $text ""
}

# Clock tree cells by first-level gate
set header [format "%-56s %5s" "Clock tree cells by first-level gate (mW)" Cells]
foreach phase $phases {
    append header [format " %9s" $phase]
}
puts $text $header
puts $text [string repeat - [string length $header]]
set cell_count {}
dict for {name branch} $branches {
    dict incr cell_count $branch
}
foreach branch [lsort [dict keys $branch_power]] {
    set line [format "%-56s %5d" $branch [dict get $cell_count $branch]]
    foreach phase $phases {
        set value [expr {[dict exists $branch_power $branch $phase] ? [dict get $branch_power $branch $phase] : 0.0}]
        append line [format " %9s" [mw $value]]
    }
    puts $text $line
}
puts $text ""

# Top-level cells by origin and by the units they join
set rows {}
dict for {key values} $linked {
    set row [list $key]
    foreach phase $phases {
        lappend row [expr {[dict exists $values $phase] ? [dict get $values $phase] : 0.0}]
    }
    lappend rows $row
}
set order [expr {[lsearch $phases $detail] + 1}]
set header [format "%-80s" "Top-level cells: origin | driven from | driving (mW)"]
foreach phase $phases {
    append header [format " %9s" $phase]
}
puts $text $header
puts $text [string repeat - [string length $header]]
set rows [lsort -real -decreasing -index $order $rows]
set rest [lrepeat [llength $phases] 0.0]
foreach row [lrange $rows $list_length end] {
    set rest [lmap sum $rest value [lrange $row 1 end] {expr {$sum + $value}}]
}
set rows [lrange $rows 0 [expr {$list_length - 1}]]
lappend rows [list "other connections" {*}$rest]
foreach row $rows {
    set line [format "%-80s" [lindex $row 0]]
    foreach value [lrange $row 1 end] {
        append line [format " %9s" [mw $value]]
    }
    puts $text $line
}
puts $text ""

# Largest cells of the detail phase outside the clock network, which the
# kind tables give by unit
set header [format "%-56s %-22s %-9s %9s %9s %9s" "Cells at $detail load, clock network left out" Unit Class \
    "Int uW" "Sw uW" "Total uW"]
puts $text $header
puts $text [string repeat - [string length $header]]
set shown 0
foreach row [lsort -real -decreasing -index 5 $ranking] {
    lassign $row name unit class internal switching all
    if {$class eq "clock"} {
        continue
    }
    if {[incr shown] > $list_length} {
        break
    }
    puts $text [format "%-56s %-22s %-9s %9.2f %9.2f %9.2f" $name $unit $class \
        [expr {1e6 * $internal}] [expr {1e6 * $switching}] [expr {1e6 * $all}]]
}
puts $text ""

set header [format "%-56s %-22s %6s %9s %9s  %s" "Data nets at $detail load (driver)" Unit Loads "Tog/cyc" \
    "Sw uW" "Top-level driver: from > to"]
puts $text $header
puts $text [string repeat - [string length $header]]
foreach line $nets {
    puts $text $line
}
puts $text ""

# Registers of one name, with their bits taken together
set groups {}
foreach row $ranking {
    lassign $row name unit class internal switching all
    if {$class ne "register"} {
        continue
    }
    regexp {^((?:g_lane\[\d+\]\.)?[^.]*\.)?(.*)$} $name -> prefix group
    regsub {\$_\w+$} $group {} group
    regsub -all {\[\d+\]} $group {[*]} group
    regsub {^_\d+_$} $group {(unnamed)} group
    set group $prefix$group
    lassign [dict get $register_activity $name] clock_edges toggles
    add groups [list $group flops] 1
    add groups [list $group power] $all
    add groups [list $group clock_pin] [dict get $clock_pins $name]
    add groups [list $group clock_edges] $clock_edges
    add groups [list $group toggles] $toggles
    dict set groups $group unit $unit
}

# Groups by their whole power, then those whose outputs change on fewer
# than one clock edge in ten by the power of their clock pins
set sorted {}
set idle_clocked {}
dict for {group values} $groups {
    lappend sorted [list $group [dict get $values power]]
    if {[dict get $values toggles] < 0.1 * [dict get $values clock_edges]} {
        lappend idle_clocked [list $group [dict get $values clock_pin]]
    }
}
foreach {title list summed} [list "Register groups at $detail load" $sorted 0 \
        "Register groups at $detail load, outputs still" $idle_clocked 1] {
    set header [format "%-52s %-22s %5s %9s %9s %8s %8s" $title Unit Flops "Total uW" "Clk uW" "Edge/cyc" "Tog/cyc"]
    puts $text $header
    puts $text [string repeat - [string length $header]]
    foreach pair [lrange [lsort -real -decreasing -index 1 $list] 0 [expr {$list_length - 1}]] {
        set group [lindex $pair 0]
        set values [dict get $groups $group]
        set flops [dict get $values flops]
        puts $text [format "%-52s %-22s %5d %9.2f %9.2f %8.3f %8.3f" $group [dict get $values unit] $flops \
            [expr {1e6 * [dict get $values power]}] [expr {1e6 * [dict get $values clock_pin]}] \
            [expr {[dict get $values clock_edges] / $flops}] [expr {[dict get $values toggles] / $flops}]]
    }
    if {$summed} {
        set flops 0
        set sum 0.0
        set clock_sum 0.0
        foreach pair $list {
            set values [dict get $groups [lindex $pair 0]]
            incr flops [dict get $values flops]
            set sum [expr {$sum + [dict get $values power]}]
            set clock_sum [expr {$clock_sum + [dict get $values clock_pin]}]
        }
        puts $text [format "%-75s %5d %9.2f %9.2f" "all [llength $list] such groups" $flops \
            [expr {1e6 * $sum}] [expr {1e6 * $clock_sum}]]
    }
    puts $text ""
}
close $text

file rename -force $output.csv.partial $output.csv
file rename -force $output.txt.partial $output.txt
puts "power_breakdown: PASS units and kinds add up to the totals within $max_mismatch%, wrote $output.csv and $output.txt"
