# ==============================================================================
# flow_faults.tcl : the flow check against spoiled constraints and layout
# ==============================================================================

# Spoils the functional constraints and the placed design once for each rule
# of the flow check, and expects the check to fail each of those rules.

set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
read_db $::env(JDE_ODB)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The stream outputs lose their delays, and a false path names a port that
# the design lacks.
set source [open $::env(JDE_SDC)]
set text [read $source]
close $source
set dropped 0
set kept {}
foreach line [split $text "\n"] {
    if {[regexp {set_output_delay .*\$stream_outputs} $line]} {
        incr dropped
        continue
    }
    lappend kept $line
}
if {$dropped != 2} {
    error "flow_faults: found $dropped output delays on the stream, expected 2"
}
lappend kept {set_false_path -from [get_ports smp_strobe]}
set spoiled [file tempfile spoiled_path /tmp/jde_spoiled.sdc]
puts $spoiled [join $kept "\n"]
close $spoiled
set ::env(JDE_SDC) $spoiled_path

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# One bank pulled half a micron west, onto the cells beside it
set moved ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set moved $inst
        break
    }
}
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x - 501}] $y
$moved setPlacementStatus FIRM

# One register's ground pin left open
foreach inst [$block getInsts] {
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
        [$inst findITerm VSS] disconnect
        break
    }
}

set ::keep_running 1
source $root/scripts/check_flow.tcl
file delete $spoiled_path

set missed {}
set mode [file rootname [file tail $spoiled_path]]
foreach rule [list sdc_matches_$mode constrained_$mode macros supplies] {
    if {![dict exists $verdicts $rule] || [dict get $verdicts $rule]} {
        lappend missed $rule
    }
}
if {[llength $missed]} {
    puts "flow_faults: the check passed spoiled rules: $missed"
    exit 1
}
puts "flow_faults: the check failed every spoiled rule"
