# ==============================================================================
# cts_post.tcl : bank clocks on the register tree, constraints, repair
# ==============================================================================

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# ------------------------------------------------------------------------------
# Bank clock pins
# ------------------------------------------------------------------------------

# Both clock pins of a bank (25 fF each) get a buffer of their own beside
# them. It hangs on the net that feeds the leaf buffers of the bank's own
# branch nearest the pins, so that it stands level with those leaf buffers
# and the bank is clocked with the registers around it.
proc ::register_leaves {net} {
    # Nets below net, through the tree's buffers and inverters, that drive
    # register clock pins
    set leaves {}
    set todo [list $net]
    while {[llength $todo]} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[regexp {^(BUF|INV)} [$master getName]]} {
                lappend todo [[[$iterm getInst] findITerm Y] getNet]
            } elseif {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} [$master getName]]} {
                incr registers
            }
        }
        if {$registers} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc ::net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc ::nearest_pin {net x y} {
    # Manhattan distance from x y to the nearest pin of net
    set best ""
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
            set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

set db [ord::get_db]
set bank_buffer [$db findMaster BUFx12_ASAP7_75t_SL]
set hung 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pins {}
    set root ""
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        set property [odb::dbStringProperty_find $inst "clock_net_$pin_name"]
        if {$property eq "NULL"} continue
        set net [$block findNet [$property getValue]]
        if {$net eq "NULL" || ($root ne "" && $net ne $root)} {
            error "cts_post: the clock net [$property getValue] of [$inst getName]/$pin_name is gone or differs from its other clock pin"
        }
        set root $net
        lappend pins $iterm
        odb::dbProperty_destroy $property
    }
    if {![llength $pins]} continue

    lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
    set parents {}
    foreach leaf [::register_leaves $root] {
        set driver [::net_driver $leaf]
        if {$driver eq "" || $leaf eq $root} continue
        set parent [[[$driver getInst] findITerm A] getNet]
        if {$parent ne "NULL"} {
            dict set parents [$parent getName] $parent
        }
    }
    if {![dict size $parents]} {
        error "cts_post: the branch [$root getName] of [$inst getName] has no leaf buffers"
    }
    set best ""
    dict for {name parent} $parents {
        set distance [::nearest_pin $parent $pin_x $pin_y]
        if {$best eq "" || $distance < $best_distance} {
            set best $parent
            set best_distance $distance
        }
    }

    set name [string map {\\ {} [ _ ] _ . _} [$inst getName]]
    set buffer [odb::dbInst_create $block $bank_buffer "clkbuf_bank_$name"]
    set output [odb::dbNet_create $block "clknet_bank_$name"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $output
    foreach iterm $pins {
        $iterm connect $output
    }
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    incr hung [llength $pins]
    puts [format "cts_post: %s clocked from %s, %.1f um away" [$inst getName] [$best getName] [expr {$best_distance / $dbu}]]
}
if {!$hung} {
    error "cts_post: no bank clock pin was taken off before the tree"
}
global_connect
detailed_placement

# ------------------------------------------------------------------------------
# Constraints and repair
# ------------------------------------------------------------------------------

# Port budgets count from the tree's mean arrival, so the constraints are read
# again now that the tree exists.
set ::clock_tree_built 1
source $::env(JDE_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
