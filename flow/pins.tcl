# ==============================================================================
# pins.tcl : port placement by interface and edge
# ==============================================================================

source [file join [file dirname [info script]] geometry.tcl]

set ports {}
foreach bterm [$block getBTerms] {
    lappend ports [$bterm getName]
}

proc ports_matching {ports pattern} {
    lsort -dictionary [lsearch -all -inline -regexp $ports $pattern]
}

# Spreads the ports evenly along one edge, between from and to (um).
proc place_along {names edge edge_at from to} {
    if {![llength $names]} {
        error "pins: no ports for the $edge edge between $from and $to"
    }
    set layer [expr {$edge in {north south} ? "M5" : "M4"}]
    set step  [expr {($to - $from) / [llength $names]}]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        if {$edge in {north south}} {
            set location [list $along $edge_at]
        } else {
            set location [list $edge_at $along]
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# ------------------------------------------------------------------------------
# South: sample word
# ------------------------------------------------------------------------------

# Sample i takes its own stretch of the edge, bit 0 westmost, sample 0 at the
# west end. The word valid sits between samples 7 and 8, nearest the clock
# gate hub.
set south_lx [expr {$core_lx + 2.0}]
set south_ux [expr {$core_ux - 2.0}]
set sample_span [expr {($south_ux - $south_lx) / 16.0}]
for {set sample 0} {$sample < 16} {incr sample} {
    set bits {}
    for {set bit 0} {$bit < 10} {incr bit} {
        lappend bits "smp_data\[[expr {10 * $sample + $bit}]\]"
    }
    set from [expr {$south_lx + $sample * $sample_span}]
    place_along $bits south $die_ly $from [expr {$from + $sample_span}]
}
set valid_x [expr {$south_lx + 8 * $sample_span}]
place_pin -pin_name smp_valid -layer M5 -location [list $valid_x $die_ly] -force_to_die_boundary

# ------------------------------------------------------------------------------
# West: sample clock, its reset, scan
# ------------------------------------------------------------------------------

# The sample clock comes from the ADC clock spine at the southwest corner.
place_pin -pin_name clk_smp -layer M4 -location [list $die_lx [expr {$core_ly + 0.7}]] -force_to_die_boundary

set west [list rst_smp_n scan_en]
foreach chain [ports_matching $ports {^scan_in\[}] {
    lappend west $chain [string map {scan_in scan_out} $chain]
}
place_along $west west $die_lx [expr {$core_ly + 4.0}] [expr {$bank_row_ly - 2.0}]

# ------------------------------------------------------------------------------
# East: stream, in the middle third
# ------------------------------------------------------------------------------

set stream [ports_matching $ports {^m_axis_}]
set third  [expr {($die_uy - $die_ly) / 3.0}]
place_along $stream east $die_ux [expr {$die_ly + $third}] [expr {$die_ly + 2 * $third}]

# ------------------------------------------------------------------------------
# North: ring, east of the bank row
# ------------------------------------------------------------------------------

# Each incoming frame bit stands beside its forwarded copy.
set ring [concat clk_ring rst_ring_n [ports_matching $ports {^ring_node_id}]]
foreach field {valid write ack} {
    lappend ring ring_in_$field ring_out_$field
}
foreach incoming [ports_matching $ports {^ring_in_(addr|data)\[}] {
    lappend ring $incoming [string map {ring_in_ ring_out_} $incoming]
}
place_along $ring north $die_uy [expr {$bank_row_ux + 2.0}] [expr {$core_ux - 2.0}]

# ------------------------------------------------------------------------------
# Every port placed
# ------------------------------------------------------------------------------

set unplaced {}
foreach bterm [$block getBTerms] {
    set bpins [$bterm getBPins]
    if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] in {NONE UNPLACED}} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "pins: [llength $unplaced] ports left unplaced: [lrange $unplaced 0 9]"
}
