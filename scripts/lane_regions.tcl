# ==============================================================================
# lane_regions.tcl : global placement with lane columns as fences
# ==============================================================================

# JDE_REGIONS is "columns" (each lane's cells fenced under its bank pair),
# "empty" (the same fences with no cells in their groups) or "none".
read_db $::env(JDE_ODB)
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set mode  $::env(JDE_REGIONS)
if {$mode ni {columns empty none}} {
    error "lane_regions: JDE_REGIONS must be columns, empty or none, not $mode"
}

# ------------------------------------------------------------------------------
# Bank row
# ------------------------------------------------------------------------------

set row_lx inf
set row_ly inf
set banks 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set box [$inst getBBox]
    set row_lx [expr {min($row_lx, [$box xMin])}]
    set row_ly [expr {min($row_ly, [$box yMin])}]
    incr banks
}
if {$banks == 0 || $banks % 2} {
    error "lane_regions: found $banks banks, expected two for each lane"
}
set lanes [expr {$banks / 2}]
set pair  [expr {round((2 * 8.36 + $::env(BANK_CHANNEL_UM)) * $dbu)}]
set core_ly [[$block getCoreArea] yMin]

# ------------------------------------------------------------------------------
# Fences
# ------------------------------------------------------------------------------

# One exclusive region a lane, as wide as its bank pair and reaching from the
# south edge of the core to the bank row
for {set lane 0} {$mode ne "none" && $lane < $lanes} {incr lane} {
    set lx [expr {$row_lx + $lane * $pair}]
    set region [odb::dbRegion_create $block lane$lane]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $lx $core_ly [expr {$lx + $pair}] $row_ly
    set group [odb::dbGroup_create $region lane$lane]

    set count 0
    set area  0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {$mode ne "columns" || [$master getType] ne "CORE"} continue
        if {![regexp "^g_lane\\\\?\\\[$lane\\\\?\\\]\\.u_" [$inst getName]]} continue
        $group addInst $inst
        incr count
        set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    }
    set fence [expr {($pair / $dbu) * ($row_ly - $core_ly) / $dbu}]
    puts [format "lane_regions: lane %d, x %.3f to %.3f um, y %.3f to %.3f um, %d cells, %.1f of %.1f um2" \
        $lane [expr {$lx / $dbu}] [expr {($lx + $pair) / $dbu}] [expr {$core_ly / $dbu}] \
        [expr {$row_ly / $dbu}] $count $area $fence]
}

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# Neither timing nor routability drives it, so that the runs differ only in
# their fences.
global_placement -density 0.6 -pad_left 0 -pad_right 0
puts "lane_regions: global placement ended"

if {[info exists ::env(JDE_DEF)]} {
    write_def $::env(JDE_DEF)
}
