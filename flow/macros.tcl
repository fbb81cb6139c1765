# ==============================================================================
# macros.tcl : bank row along the north edge, by lane
# ==============================================================================

source [file join [file dirname [info script]] geometry.tcl]

# ------------------------------------------------------------------------------
# Banks
# ------------------------------------------------------------------------------

set placed {}
foreach inst $bank_insts {
    set name [$inst getName]
    if {![regexp {g_lane\\?\[([0-9]+)\\?\][./]u_(pattern|hist)_bank} $name -> lane kind]} {
        error "macros: cannot read lane and kind from bank instance $name"
    }
    if {$lane >= $lanes || [dict exists $placed $lane $kind]} {
        error "macros: bank instance $name repeats or exceeds the $lanes lanes"
    }
    dict set placed $lane $kind $name

    set x [expr {$bank_row_lx + $lane * $pair_width}]
    if {$kind eq "pattern"} {
        set orient MY
    } else {
        set x [expr {$x + $bank_width + $channel}]
        set orient R0
    }

    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($bank_row_ly * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "macros: %-45s lane %d %-7s %-2s at %8.3f %8.3f" $name $lane $kind $orient $x $bank_row_ly]
}

# ------------------------------------------------------------------------------
# Lane channels
# ------------------------------------------------------------------------------

# The channel carries both banks' pins, so global placement keeps cells out of
# it. Legalization and repair may still use its rows.
for {set lane 0} {$lane < $lanes} {incr lane} {
    set lx [expr {$bank_row_lx + $lane * $pair_width + $bank_width}]
    set ux [expr {$lx + $channel}]
    set blockage [odb::dbBlockage_create $block \
        [expr {round($lx * $dbu)}] [expr {round($bank_row_ly * $dbu)}] \
        [expr {round($ux * $dbu)}] [expr {round($core_uy * $dbu)}]]
    $blockage setSoft
}
