# ==============================================================================
# cts_pre.tcl : clock gate hub and bank clock pins before the tree
# ==============================================================================

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# ------------------------------------------------------------------------------
# First-level gates
# ------------------------------------------------------------------------------

# The first-level gates are the clock gates on the clk_smp port's own net.
set clock_net [[$block findBTerm clk_smp] getNet]
set hub_gates {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
        lappend hub_gates $inst
    }
}

set names [lsort [lmap inst $hub_gates {string map {\\ {}} [$inst getName]}]]
set lanes 0
foreach name $names {
    if {[regexp {^g_gate\[[0-9]+\]\.u_gate_lane\.} $name]} {
        incr lanes
    } elseif {![regexp {^u_gate_(ctrl|front|regs|fit)\.} $name]} {
        error "cts_pre: $name drives from clk_smp but is no first-level gate"
    }
}
if {$lanes == 0 || [llength $names] != $lanes + 4} {
    error "cts_pre: found the first-level gates {$names}, expected u_gate_ctrl, u_gate_front, u_gate_regs, u_gate_fit and one for each lane"
}

# ------------------------------------------------------------------------------
# Hub
# ------------------------------------------------------------------------------

# The gates stand in one row at the centre of the core, so that the branches
# below them start from one point; legalization then takes the nearest free
# sites, and the gates stay there.
set core  [$block getCoreArea]
set hub_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set hub_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set row_width 0.0
foreach inst $hub_gates {
    set row_width [expr {$row_width + [[$inst getMaster] getWidth] / $dbu}]
}
set x [expr {$hub_x - $row_width / 2.0}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $hub_gates] {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($hub_y * $dbu)}]
    set x [expr {$x + [[$inst getMaster] getWidth] / $dbu}]
}
detailed_placement
foreach inst $hub_gates {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "cts_pre: %-36s at %8.3f %8.3f" [$inst getName] [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]]
}

# ------------------------------------------------------------------------------
# Bank clock pins
# ------------------------------------------------------------------------------

# The tree builder would give the banks a macro tree of their own, clocked
# apart from the registers. Their clock pins are taken off here and hung on
# the register tree after it is built; each keeps the name of its net.
set taken 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        set lib_pin [lindex [get_lib_pins -quiet [$master getName]/$pin_name] 0]
        if {$lib_pin eq "" || ![get_property $lib_pin is_clock]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "cts_pre: [$inst getName]/$pin_name has no clock net"
        }
        odb::dbStringProperty_create $inst "clock_net_$pin_name" [$net getName]
        $iterm disconnect
        incr taken
    }
}
if {!$taken} {
    error "cts_pre: found no bank clock pins"
}
puts "cts_pre: [llength $hub_gates] first-level gates at the hub ($hub_x, $hub_y), $taken bank clock pins taken off"
