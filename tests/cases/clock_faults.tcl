# ==============================================================================
# clock_faults.tcl : the clock check against a spoiled tree
# ==============================================================================

# Loads the design after the tree, spoils it once for each rule of the clock
# check, and expects the check to fail each of those rules.

set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
read_db $::env(JDE_ODB)
set block [ord::get_db_block]

# One bank's read clock left open
set opened ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        [$inst findITerm rclk] disconnect
        set opened [$inst getName]
        break
    }
}

# One leaf buffer of the tree moved to the die's far corner from the clock
# pin, and made the weakest buffer. Moved alone, it reached only 343 ps at
# SS on the layout of release 1.1, under the limit that it must break.
set moved ""
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]]} {
        set die [$block getDieArea]
        $inst setLocation [expr {[$die xMax] - 2000}] [expr {[$die yMax] - 2000}]
        $inst swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
        set moved [$inst getName]
        break
    }
}
if {$opened eq "" || $moved eq ""} {
    error "clock_faults: found no bank ('$opened') or leaf buffer ('$moved') to spoil"
}
puts "clock_faults: $opened/rclk opened, $moved moved"

set ::keep_running 1
source $root/scripts/check_clock.tcl

set corner $::env(JDE_CORNER)
set missed {}
foreach rule [list sinks_$corner insertion_$corner skew_$corner] {
    if {![dict exists $verdicts $rule] || [dict get $verdicts $rule]} {
        lappend missed $rule
    }
}
if {[llength $missed]} {
    puts "clock_faults: the check passed spoiled rules: $missed"
    exit 1
}
puts "clock_faults: the check failed every spoiled rule"
