# ==============================================================================
# geometry.tcl : outline and bank row for the pin and macro scripts
# ==============================================================================

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]

set die_lx  [expr {[$die xMin] / $dbu}]
set die_ly  [expr {[$die yMin] / $dbu}]
set die_ux  [expr {[$die xMax] / $dbu}]
set die_uy  [expr {[$die yMax] / $dbu}]
set core_lx [expr {[$core xMin] / $dbu}]
set core_ly [expr {[$core yMin] / $dbu}]
set core_ux [expr {[$core xMax] / $dbu}]
set core_uy [expr {[$core yMax] / $dbu}]

# ------------------------------------------------------------------------------
# Bank row
# ------------------------------------------------------------------------------

# Lane K owns a pattern bank, mirrored so its pins face east, and a histogram
# bank with its pins facing west, across a shared channel. The pairs stand back
# to back along the north edge from the west corner.
set bank_master fakeregfile_128x64
set bank_insts  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master} {
        lappend bank_insts $inst
    }
}
if {[llength $bank_insts] == 0 || [llength $bank_insts] % 2} {
    error "geometry: found [llength $bank_insts] instances of $bank_master, expected two for each lane"
}

set bank_width  [expr {[[[lindex $bank_insts 0] getMaster] getWidth] / $dbu}]
set bank_height [expr {[[[lindex $bank_insts 0] getMaster] getHeight] / $dbu}]
set channel     $::env(BANK_CHANNEL_UM)
set lanes       [expr {[llength $bank_insts] / 2}]
set pair_width  [expr {2 * $bank_width + $channel}]
set bank_row_lx $core_lx
set bank_row_ux [expr {$core_lx + $lanes * $pair_width}]
set bank_row_ly [expr {$core_uy - $bank_height}]

# The bank pins lie on M4 tracks only if the row starts on the 48 nm track grid.
set track_offset [expr {fmod(round($bank_row_ly * 1000), 48)}]
if {$track_offset != 0} {
    error "geometry: bank row at y $bank_row_ly um is off the M4 track grid by $track_offset nm"
}
if {$bank_row_ux > $core_ux} {
    error "geometry: bank row ends at x $bank_row_ux um, beyond the core edge at $core_ux um"
}
