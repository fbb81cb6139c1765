# ==============================================================================
# spares.tcl : spare cell groups after global placement
# ==============================================================================

# Groups for later metal-only changes, spread over the core in proportion to
# each unit's cell area, so that a unit with more logic has more spares near
# it. They go in once the chains are stitched, so that none is on a chain.
# Each group's inputs, clock pins included, are tied low by its own tie cell,
# and its outputs stay open. The kit has no mux cell: an AO22 with the
# group's inverter on the select serves as one.

source [file join [file dirname [file dirname [file normalize [info script]]]] scripts spare_list.tcl]

set db         [ord::get_db]
set block      [ord::get_db_block]
set dbu        [expr {double([$block getDbUnitsPerMicron])}]
set spare_file $::env(RESULTS_DIR)/spare_cells.txt
file delete -force $spare_file

set spare_group {
    DFFHQNx1_ASAP7_75t_L DFFHQNx1_ASAP7_75t_L ICGx1_ASAP7_75t_L
    NAND2xp5_ASAP7_75t_L NAND2xp5_ASAP7_75t_L NOR2xp33_ASAP7_75t_L NOR2xp33_ASAP7_75t_L
    INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L AO22x1_ASAP7_75t_L AO22x1_ASAP7_75t_L
    BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L
}
set tie_cell TIELOx1_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Groups by unit
# ------------------------------------------------------------------------------

# The unit is the first part of a cell's name.
proc spare_unit {inst} {
    string map {\\ {}} [lindex [split [$inst getName] .] 0]
}

set unit_area  {}
set cell_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    set unit [spare_unit $inst]
    if {![regexp {^(u_|g_lane)} $unit]} continue
    dict set unit_area $unit [expr {[dict exists $unit_area $unit] ? [dict get $unit_area $unit] + $area : $area}]
}
set units_total [tcl::mathop::+ {*}[dict values $unit_area]]

set group_area 0.0
foreach name [concat $spare_group $tie_cell] {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no cell $name in the library"
    }
    set group_area [expr {$group_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
set groups_wanted [expr {int(ceil($cell_area * $::env(SPARE_AREA_SHARE) / $group_area))}]

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Each unit's groups sit at its cells taken at even steps through its list
# in rows from south to north, which spreads them over the unit's area.
# Detailed placement legalizes them. Flops and clock gates stay free of
# dont_touch, which stops the tree builder on a flop (ODB-0370); the tie
# nets are held, so that repair never buffers them.
set listed {}
set index 0
foreach unit [lsort [dict keys $unit_area]] {
    set count [expr {int(round($groups_wanted * [dict get $unit_area $unit] / $units_total))}]
    if {$count < 1} continue
    set members {}
    foreach inst [$block getInsts] {
        if {[$inst isPlaced] && [[$inst getMaster] getType] eq "CORE" && [spare_unit $inst] eq $unit} {
            lassign [$inst getLocation] x y
            lappend members [list $x $y]
        }
    }
    set members [lsort -integer -index 0 $members]
    set members [lsort -integer -index 1 $members]
    set step [expr {double([llength $members]) / $count}]
    for {set group 0} {$group < $count} {incr group} {
        lassign [lindex $members [expr {int(($group + 0.5) * $step)}]] x y
        incr index
        set tie [odb::dbInst_create $block [$db findMaster $tie_cell] "spare_${index}_tie"]
        set low [odb::dbNet_create $block "spare_${index}_low"]
        [$tie findITerm L] connect $low
        set cells [list $tie]
        set cell 0
        foreach name $spare_group {
            incr cell
            set inst [odb::dbInst_create $block [$db findMaster $name] "spare_${index}_$cell"]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getSigType] in {SIGNAL CLOCK}} {
                    $iterm connect $low
                }
            }
            lappend cells $inst
        }
        $low setDoNotTouch 1
        foreach inst $cells {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            if {![regexp {^(DFF|ICG)} [[$inst getMaster] getName]]} {
                $inst setDoNotTouch 1
            }
            lappend listed [list [$inst getName] $index $unit [[$inst getMaster] getName]]
        }
    }
}

global_connect

# ------------------------------------------------------------------------------
# List
# ------------------------------------------------------------------------------

# The list is read back and proved as the checks read it.
spare_list_write $spare_file $listed
set cells [spare_list_verify $block $spare_file spares]
puts [format "spares: %d groups of %.3f um2 (%d cells), %.2f%% of %.1f um2 of cells, listed in %s" \
    $index $group_area [dict size $cells] [expr {100.0 * $index * $group_area / $cell_area}] $cell_area \
    [file tail $spare_file]]
