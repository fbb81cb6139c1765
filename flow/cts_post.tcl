# ==============================================================================
# cts_post.tcl : root buffer, bank clocks, constraints, repair
# ==============================================================================

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# ------------------------------------------------------------------------------
# Bank clock pins
# ------------------------------------------------------------------------------

# Both clock pins of a bank (25 fF each) get a buffer of their own beside
# them. It hangs on the net one level above the leaf buffers of the bank's
# own branch, nearest the pins. Level with the leaf buffers, the pins and
# the wire to the histogram bank left the bank pins of jde4 up to 28 ps after
# the latest register, which set the late spread of the tree.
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
        if {$parent eq "NULL"} continue
        set upper [::net_driver $parent]
        if {$parent ne $root && $upper ne "" && [regexp {^BUF} [[[$upper getInst] getMaster] getName]]} {
            set parent [[[$upper getInst] findITerm A] getNet]
        }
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

# ------------------------------------------------------------------------------
# Root buffer at the clk_smp pin
# ------------------------------------------------------------------------------

# The tree builder leaves the root buffer at the hub, so the trunk from the
# southwest pin hangs unbuffered on the port. A timing model lumps that trunk
# into the pin's capacitance and then reads the chip's clock driver about
# 5 ps late, so the root buffer goes next to the pin and drives the trunk.
set clock_port [$block findBTerm clk_smp]
set port_loads [[$clock_port getNet] getITerms]
set root [[lindex $port_loads 0] getInst]
if {[llength $port_loads] != 1 || ![regexp {^BUF} [[$root getMaster] getName]]} {
    error "cts_post: clk_smp drives [llength $port_loads] pins, not the tree's root buffer alone"
}
set hub_location [$root getLocation]

set pin_box [$clock_port getBBox]
set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set pin_row ""
foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    if {$pin_row eq "" || abs($row_y - $pin_y) < abs([lindex [$pin_row getOrigin] 1] - $pin_y)} {
        set pin_row $row
    }
}
set core [$block getCoreArea]
$root setOrient [$pin_row getOrient]
$root setLocation [$core xMin] [lindex [$pin_row getOrigin] 1]
$root setPlacementStatus PLACED

global_connect
detailed_placement

$root setPlacementStatus FIRM
set root_box [$root getBBox]
puts [format "cts_post: %s moved from (%.3f, %.3f) to (%.3f, %.3f), %.1f um from the clk_smp pin" \
    [$root getName] [expr {[lindex $hub_location 0] / $dbu}] [expr {[lindex $hub_location 1] / $dbu}] \
    [expr {[$root_box xMin] / $dbu}] [expr {[$root_box yMin] / $dbu}] \
    [expr {(abs([$root_box xMin] - $pin_x) + abs([$root_box yMin] - $pin_y)) / $dbu}]]

# ------------------------------------------------------------------------------
# Input buffers at their pins
# ------------------------------------------------------------------------------

# Placement pulls an input port's buffer towards its loads, up to 70 um from
# the pin. A timing model lumps that wire into the pin's capacitance, which
# put smp_data[1] of jde4 3.7 ps off flat timing at FF, so each input buffer
# goes back next to its pin and drives the wire itself.
set core [$block getCoreArea]
set moved 0
set input_buffers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] eq "CLOCK"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set loads [$net getITerms]
    if {[llength $loads] != 1} continue
    set buffer [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|HB)} [[$buffer getMaster] getName]] || [$buffer isFixed]} continue
    set box   [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend input_buffers $buffer
    incr moved
}
detailed_placement
foreach buffer $input_buffers {
    $buffer setPlacementStatus FIRM
}
puts "cts_post: $moved input buffers placed at their pins"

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
