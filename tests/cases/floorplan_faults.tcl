# ==============================================================================
# floorplan_faults.tcl : the floorplan check against a spoiled placement
# ==============================================================================

# Loads the placed design, spoils one thing for each rule, and expects the
# floorplan check to fail each of those rules.

read_db $::env(JDE_ODB)
set block [ord::get_db_block]

# A histogram bank turned to face away from its channel
foreach inst [$block getInsts] {
    if {[regexp {g_lane\\?\[1\\?\]\.u_hist_bank} [$inst getName]] && [[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MY
        $inst setPlacementStatus FIRM
    }
}

# A stream pin moved to the north edge
set pin [lindex [[$block findBTerm m_axis_tvalid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
set die [$block getDieArea]
odb::dbBox_create $pin $layer [expr {[$die xMax] / 2}] [expr {[$die yMax] - $height}] \
    [expr {[$die xMax] / 2 + $height}] [$die yMax]

# A lane channel left without its soft blockage
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        odb::dbBlockage_destroy $blockage
        break
    }
}

# An inferred clock gate with SE tied low again
foreach inst [$block getInsts] {
    if {[regexp {^ICG} [[$inst getMaster] getName]] && [string match *clockgate* [$inst getName]]} {
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] spoiled_tie]
        set low [odb::dbNet_create $block spoiled_low]
        [$tie findITerm L] connect $low
        [$inst findITerm SE] disconnect
        [$inst findITerm SE] connect $low
        break
    }
}

# Chain 1 cut after its first flop, which the port reaches directly or
# through its buffer
set net [[$block findBTerm "scan_in\[1\]"] getNet]
set first ""
for {set depth 0} {$depth < 4 && $first eq ""} {incr depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SI"} {
            set first [$iterm getInst]
        } else {
            set net [[[$iterm getInst] findITerm Y] getNet]
        }
        break
    }
}
if {$first eq ""} {
    error "floorplan_faults: found no first flop on chain 1"
}
foreach iterm [[[$first findITerm QN] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        $iterm disconnect
        $iterm connect [odb::dbNet_create $block spoiled_cut]
        break
    }
}

# A buffer on scan_en that drives nothing
set idle [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] spoiled_idle]
[$idle findITerm A] connect [[$block findBTerm scan_en] getNet]
[$idle findITerm Y] connect [odb::dbNet_create $block spoiled_idle_out]

# The settings and top module of a level with another top
set ::env(JDE_LEVEL) [expr {[$block getName] eq "jde" ? "jde4" : "jde"}]
set ::env(JDE_TOP)   $::env(JDE_LEVEL)

set ::keep_running 1
source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] scripts check_floorplan.tcl]

set missed {}
foreach rule {level outline macro_orientation pin_sides keepouts scan_chains clock_gate_enables cell_loads} {
    if {[dict get $verdicts $rule]} {
        lappend missed $rule
    }
}
if {[llength $missed]} {
    puts "floorplan_faults: the check passed spoiled rules: $missed"
    exit 1
}
puts "floorplan_faults: the check failed every spoiled rule"
