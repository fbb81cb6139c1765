# ==============================================================================
# check_flow.tcl : constraints, macros and supplies of a placed design
# ==============================================================================

# Reads JDE_ODB and the constraints of one mode (JDE_SDC), and prints one
# line a rule. A rule that cannot be judged fails.

set platform $::env(FLOW_HOME)/platforms/asap7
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

proc listing {items} {
    set shown [join [lrange $items 0 7] {; }]
    expr {[llength $items] > 8 ? "$shown; and [expr {[llength $items] - 8}] more" : $shown}
}

# ------------------------------------------------------------------------------
# Spare list, libraries and layout
# ------------------------------------------------------------------------------

# The spare list is read first, so that a missing one fails before the
# layout loads.
source [file join [file dirname [file normalize [info script]]] spare_list.tcl]
if {[catch {spare_list_read [spare_list_path]} spare_cells]} {
    verdict spare_cells 0 $spare_cells
    puts "$passed passed, $failed failed"
    if {[info exists ::keep_running]} {
        return
    }
    exit 1
}

foreach vt {LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

if {[ord::get_db_block] eq "NULL"} {
    read_db $::env(JDE_ODB)
}
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# The listed cells' clock pins are tied low, so the timer finds them
# unclocked; each must therefore be a spare.
set spare_faults [spare_list_faults $block $spare_cells]
verdict spare_cells [expr {![llength $spare_faults]}] \
    [expr {[llength $spare_faults] ? "[llength $spare_faults] of [dict size $spare_cells] listed cells are no spares: [listing $spare_faults]" : "[dict size $spare_cells] listed cells are spares, inputs tied, outputs open"}]

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Each object query of the constraints is watched while they are read. One
# that finds nothing, unless it says -quiet, is a constraint that matches
# nothing. Queries by -of_objects start from objects already found.
set getters {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
foreach getter $getters {
    rename ::$getter ::watched_$getter
    proc ::$getter {args} [string map [list GETTER $getter] {
        set found [::watched_GETTER {*}$args]
        if {![llength $found] && "-quiet" ni $args && "-of_objects" ni $args} {
            lappend ::unmatched "GETTER $args"
        }
        return $found
    }]
}

set sdc  $::env(JDE_SDC)
set mode [file rootname [file tail $sdc]]
set ::unmatched {}
set read_error ""
if {[catch {read_sdc $sdc} message]} {
    set read_error $message
}
foreach getter $getters {
    rename ::$getter {}
    rename ::watched_$getter ::$getter
}

verdict sdc_read_$mode [expr {$read_error eq ""}] \
    [expr {$read_error eq "" ? "$sdc read" : "$sdc stopped: $read_error"}]
verdict sdc_matches_$mode [expr {$read_error eq "" && ![llength $::unmatched]}] \
    [expr {[llength $::unmatched] ? "queries that match nothing: [listing $::unmatched]" : "every query of $sdc matches"}]

source $platform/setRC.tcl
estimate_parasitics -placement

# Every endpoint timed, every register clocked, every port delayed, no loop.
# The report gives a warning line for each kind of fault, with the pins
# indented below it. Pins of listed spare cells are left out, and so is a
# warning left with none.
proc spare_free_report {report spare_names count_name} {
    upvar $count_name left_out
    set left_out 0
    set sections {}
    foreach line [split $report "\n"] {
        if {[regexp {^\s*$} $line]} continue
        if {![regexp {^\s} $line] || ![llength $sections]} {
            lappend sections [list $line {} 0]
            continue
        }
        lassign [lindex $sections end] warning pins spares
        regsub {/[^/]*$} [string map {\\ {}} [string trim $line]] {} owner
        if {[dict exists $spare_names $owner]} {
            incr spares
            incr left_out
        } else {
            lappend pins $line
        }
        lset sections end [list $warning $pins $spares]
    }
    set kept {}
    foreach section $sections {
        lassign $section warning pins spares
        if {[llength $pins] || !$spares} {
            lappend kept $warning {*}$pins
        }
    }
    return $kept
}

if {[catch {with_output_to_variable report {check_setup -verbose}} message]} {
    verdict constrained_$mode 0 "check_setup stopped: $message"
} else {
    set lines [spare_free_report $report [spare_plain_names $spare_cells] spare_pins]
    verdict constrained_$mode [expr {![llength $lines]}] \
        [expr {[llength $lines] ? "check_setup: [listing $lines]" : "check_setup finds nothing but $spare_pins pins of listed spare cells"}]
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Each macro is fixed, on the manufacturing grid, inside the core, and clear
# of the other macros and of every standard cell.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } elseif {[$inst isPlaced]} {
        lappend cells $inst
    }
}

set macro_problems {}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
        lappend macro_problems "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend macro_problems "$name at [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] is off the $grid nm grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend macro_problems "$name lies outside the core"
    }
}
foreach first $macros {
    set a [$first getBBox]
    foreach inst [concat $macros $cells] {
        if {$inst eq $first} continue
        set b [$inst getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend macro_problems "[$first getName] overlaps [$inst getName]"
        }
    }
}
verdict macros [expr {[llength $macros] && ![llength $macro_problems]}] \
    [expr {[llength $macro_problems] ? [listing $macro_problems] : "[llength $macros] macros fixed, on the grid, inside the core, clear of all cells"}]

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

# Every supply pin is on a supply net of its kind, and each supply net has
# block pins and one connected grid.
set supply_problems {}
set supply_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        incr supply_pins
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend supply_problems "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        } elseif {[$net getSigType] ne $kind} {
            lappend supply_problems "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
        }
    }
}
set supply_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    incr supply_nets
    if {![llength [$net getBTerms]]} {
        lappend supply_problems "[$net getName] has no block pin"
    }
    if {[catch {check_power_grid -net [$net getName]} message]} {
        lappend supply_problems "[$net getName]: $message"
    }
}
if {!$supply_nets} {
    lappend supply_problems "no supply nets"
}
verdict supplies [expr {$supply_pins && ![llength $supply_problems]}] \
    [expr {[llength $supply_problems] ? [listing $supply_problems] : "$supply_pins supply pins on $supply_nets connected grids"}]

puts "$passed passed, $failed failed"

# A caller that reads the verdicts itself sets keep_running.
if {$failed && ![info exists ::keep_running]} {
    exit 1
}
