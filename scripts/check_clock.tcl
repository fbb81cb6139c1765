# ==============================================================================
# check_clock.tcl : insertion delay and skew of clk_smp at one corner
# ==============================================================================

# Times the clock at every sink of a saved layout at one corner: each
# register's clock pin and each bank clock pin.

set insertion_limit 350.0
set skew_limit      80.0

set passed 0
set failed 0
set verdicts {}

proc verdict {name ok detail} {
    dict set ::verdicts $name $ok
    if {$ok} {
        incr ::passed
        puts "PASS $name: $detail"
    } else {
        incr ::failed
        puts "FAIL $name: $detail"
    }
}

# ------------------------------------------------------------------------------
# Spare list, corner and layout
# ------------------------------------------------------------------------------

# The list is read first, so that a missing one fails before the layout loads.
set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir spare_list.tcl]
if {[catch {spare_list_read [spare_list_path]} spare_cells]} {
    verdict spare_cells 0 $spare_cells
    puts "$passed passed, $failed failed"
    if {[info exists ::keep_running]} {
        return
    }
    exit 1
}

source [file join $script_dir load_corner.tcl]

# Every listed cell must be a spare, since its clock pins are left out.
set spare_faults [spare_list_faults $block $spare_cells]
verdict spare_cells [expr {![llength $spare_faults]}] \
    [expr {[llength $spare_faults] ? "[llength $spare_faults] of [dict size $spare_cells] listed cells are no spares: [join [lrange $spare_faults 0 4] {; }]" : "[dict size $spare_cells] listed cells are spares, inputs tied, outputs open"}]

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------

# Register clock pins as the timer finds them, and the banks' clock pins,
# which the timer does not count as register clocks when a port has no check.
# The listed spare cells hold their clock pins low, so they are no sinks.
set sinks {}
set spares 0
set spare_names [spare_plain_names $spare_cells]
foreach pin [all_registers -clock_pins] {
    set owner [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]
    if {[dict exists $spare_names $owner]} {
        incr spares
        continue
    }
    dict set sinks [get_full_name $pin] $pin
}
puts "check_clock: $spares clock pins of listed spare cells left out"
set bank_pins 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    foreach mterm [$master getMTerms] {
        set lib_pin [lindex [get_lib_pins -quiet [$master getName]/[$mterm getName]] 0]
        if {$lib_pin eq "" || ![get_property $lib_pin is_clock]} continue
        set pin [get_pins [string map {\\ {}} [$inst getName]]/[$mterm getName]]
        dict set sinks [get_full_name $pin] $pin
        incr bank_pins
    }
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# Each sink's rising clock edge, late and early, derates included. A sink
# that clk_smp does not reach is clocked by clk_ring alone or not at all; the
# latter fails.
set clock [get_clocks clk_smp]
set late  {}
set early {}
set unclocked {}
foreach {name pin} $sinks {
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
        lappend unclocked $name
        continue
    }
    if {[lsearch -exact [lmap item $clocks {get_name $item}] clk_smp] < 0} continue
    set max [get_property $pin arrival_max_rise]
    set min [get_property $pin arrival_min_rise]
    if {$max eq "" || $min eq ""} {
        lappend unclocked $name
        continue
    }
    lappend late  [list $max $name]
    lappend early [list $min $name]
}

verdict sinks_$corner [expr {![llength $unclocked] && [llength $late]}] \
    [expr {[llength $unclocked] ? "[llength $unclocked] sinks without a clock: [lrange $unclocked 0 4]" : "[llength $late] sinks of clk_smp ($bank_pins bank clock pins among [dict size $sinks] sinks)"}]

if {[llength $late]} {
    set late  [lsort -real -index 0 $late]
    set early [lsort -real -index 0 $early]
    lassign [lindex $late end] latest latest_name
    lassign [lindex $late 0] late_first late_first_name
    lassign [lindex $early end] early_last
    lassign [lindex $early 0] earliest earliest_name
    set skew [expr {max($latest - $late_first, $early_last - $earliest)}]

    verdict insertion_$corner [expr {$latest <= $insertion_limit}] \
        [format "latest arrival %.1f ps at %s (limit %.0f), earliest %.1f ps at %s" \
            $latest $latest_name $insertion_limit $earliest $earliest_name]
    verdict skew_$corner [expr {$skew <= $skew_limit}] \
        [format "%.1f ps between sinks, late %.1f to %.1f, early %.1f to %.1f (limit %.0f); %.1f ps from early to late" \
            $skew $late_first $latest $earliest $early_last $skew_limit [expr {$latest - $earliest}]]
}

puts "wires $::wires"
puts "$passed passed, $failed failed"

# A caller that reads the verdicts itself sets keep_running.
if {$failed && ![info exists ::keep_running]} {
    exit 1
}
