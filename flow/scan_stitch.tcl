# ==============================================================================
# scan_stitch.tcl : scan chains by location after global placement
# ==============================================================================

# Chains 0 to 2 take the clk_smp flops in three bands from south to north,
# chain 3 the clk_ring flops. A chain takes the flops of one clock gate in a
# run, because the tree balances each gate's branch within itself but gated
# branches only coarsely against each other. Chained by location alone, most
# links joined two gates' branches, and 2,636 of them needed hold buffers
# (run record "Area recovery"). Each band is walked in rows of alternate
# direction, east first, through the gates' centres, so that it starts and
# ends at the west edge, where the scan ports are. SDFH has only QN, so every
# chain inverts. scan_en then gets a buffer tree by location.

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# The port at the root of a flop's clock, through buffers and clock gates
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} break
        set cell [$driver getInst]
        set net [[$cell findITerm [expr {[regexp {^ICG} [[$cell getMaster] getName]] ? "CLK" : "A"}]] getNet]
    }
    return ""
}

# The clock gate that drives a flop's clock through buffers, or the flop
# itself where none does
proc clock_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} break
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        if {[regexp {^ICG} [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
    return [$inst getName]
}

# Orders flops {inst x y} into rows of alternate direction, an even count of
# rows about row_height apart, so that the walk ends at the side it began.
proc serpentine {flops row_height} {
    set flops [lsort -real -index 2 $flops]
    set low   [lindex $flops 0 2]
    set high  [lindex $flops end 2]
    set rows  [expr {max(2, 2 * int(round(($high - $low) / (2.0 * $row_height))))}]
    set per_row [expr {double([llength $flops]) / $rows}]
    set order {}
    for {set row 0} {$row < $rows} {incr row} {
        set part [lrange $flops [expr {int(round($row * $per_row))}] [expr {int(round(($row + 1) * $per_row)) - 1}]]
        set direction [expr {$row % 2 ? "-decreasing" : "-increasing"}]
        foreach flop [lsort -real $direction -index 1 $part] {
            lappend order [lindex $flop 0]
        }
    }
    return $order
}

# The net that carries a scan input port past its port buffer, if any
proc port_input_net {block port} {
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$port getName]]
        $port connect $net
        return $net
    }
    set sinks [$net getITerms]
    if {[llength $sinks] == 1} {
        set inst [[lindex $sinks 0] getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    return $net
}

# Takes away the buffers, inverters and tie cells that drive nothing any more,
# once a scan output or the scan enable has been wired anew. Placement also
# buffers with the delay cells, and a chain of 21 of them on scan_en was left
# driving nothing before they were taken away too.
proc drop_dangling {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
            set driver $iterm
        }
        set upstream "NULL"
        if {$driver ne ""} {
            set inst [$driver getInst]
            if {![regexp {^(BUF|HB|INV|TIE)} [[$inst getMaster] getName]]} {
                return
            }
            if {[$inst findITerm A] ne "NULL"} {
                set upstream [[$inst findITerm A] getNet]
                [$inst findITerm A] disconnect
            }
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
        set net $upstream
    }
}

# ------------------------------------------------------------------------------
# Flops by clock
# ------------------------------------------------------------------------------

set domains {clk_smp {} clk_ring {}}
foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
    set root [clock_root $inst]
    if {![dict exists $domains $root]} {
        error "scan_stitch: [$inst getName] is clocked from '$root', not from clk_smp or clk_ring"
    }
    set box [$inst getBBox]
    dict lappend domains $root [list $inst \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

# Groups {name x y count} of flops {inst x y} by clock gate, at their centres
proc gate_groups {flops members_name} {
    upvar $members_name members
    set members {}
    foreach flop $flops {
        dict lappend members [clock_gate [lindex $flop 0]] $flop
    }
    set groups {}
    dict for {gate list} $members {
        set x 0.0
        set y 0.0
        foreach flop $list {
            set x [expr {$x + [lindex $flop 1]}]
            set y [expr {$y + [lindex $flop 2]}]
        }
        set count [llength $list]
        lappend groups [list $gate [expr {$x / $count}] [expr {$y / $count}] $count]
    }
    return $groups
}

# Flops of the groups in the order given, each group walked from the flop
# nearest the one before it, always to the nearest flop left
proc walk_groups {order members} {
    set chain {}
    set x ""
    foreach gate $order {
        set left [dict get $members $gate]
        if {$x eq ""} {
            set left [lsort -real -index 1 $left]
            lassign [lindex $left 0] inst x y
        }
        while {[llength $left]} {
            set best 0
            set best_distance ""
            set index 0
            foreach flop $left {
                set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            lassign [lindex $left $best] inst x y
            lappend chain $inst
            set left [lreplace $left $best $best]
        }
    }
    return $chain
}

set row_height 5.4
set smp_groups [lsort -real -index 2 [gate_groups [dict get $domains clk_smp] smp_members]]
set smp_count  [llength [dict get $domains clk_smp]]
set chains {}
set taken 0
set part {}
set chain 0
foreach group $smp_groups {
    lappend part $group
    incr taken [lindex $group 3]
    if {$chain < 2 && $taken >= ($chain + 1) * $smp_count / 3.0} {
        lappend chains [walk_groups [serpentine $part $row_height] $smp_members]
        set part {}
        incr chain
    }
}
lappend chains [walk_groups [serpentine $part $row_height] $smp_members]
set ring_groups [gate_groups [dict get $domains clk_ring] ring_members]
lappend chains [walk_groups [serpentine $ring_groups $row_height] $ring_members]

for {set chain 0} {$chain < 4} {incr chain} {
    set order [lindex $chains $chain]
    if {![llength $order]} {
        error "scan_stitch: chain $chain has no flops"
    }

    # A chain must not end on a synchronizer's first stage, whose output is
    # not yet settled when the tester samples it.
    if {[regexp {first_stage} [[lindex $order end] getName]]} {
        set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }

    set previous [port_input_net $block [$block findBTerm "scan_in\[$chain\]"]]
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }

    # Outside shift the chain's last flop may hold any value, since not every
    # flop has a reset, so the chain passes an AND with scan_en and then a
    # buffer of its own beside the scan_out port: the port stays low in
    # functional mode, as the RTL drives it, and no logic drives it directly.
    # The port's old buffer and tie cell go.
    set port   [$block findBTerm "scan_out\[$chain\]"]
    set old    [$port getNet]
    set box    [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    set x      [expr {[$box xMin] + round($dbu)}]
    set gate   [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_L] "scan_out_gate_$chain"]
    set gated  [odb::dbNet_create $block "scan_out_gate_${chain}_out"]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] "scan_out_buffer_$chain"]
    set output [odb::dbNet_create $block "scan_out_buffer_${chain}_out"]
    foreach inst [list $gate $buffer] {
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus PLACED
    }
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect [port_input_net $block [$block findBTerm scan_en]]
    [$gate findITerm Y] connect $gated
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $output
    $port disconnect
    $port connect $output
    drop_dangling $old
    puts "scan_stitch: chain $chain of [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

# Synthesis ties SE of the gates that it infers low. Every gate takes
# scan_en on SE instead, so that in shift every flop is clocked; the tie
# cells go once unread.
set scan_enable [port_input_net $block [$block findBTerm scan_en]]
set gates  {}
set orphans {}
foreach inst [$block getInsts] {
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
foreach inst $gates {
    set enable [$inst findITerm SE]
    set net [$enable getNet]
    if {$net eq $scan_enable} continue
    $enable disconnect
    $enable connect $scan_enable
    if {$net ne "NULL"} {
        lappend orphans $net
    }
}
foreach net [lsort -unique $orphans] {
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
    foreach iterm [$net getITerms] {
        if {[regexp {^TIE} [[[$iterm getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    odb::dbNet_destroy $net
}

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------

# A leaf buffer drives the enables in each square of leaf_pitch, a branch
# buffer the leaves in each square of branch_pitch, and the port drives the
# branches. Placement legalizes the buffers where they are put.
set db           [ord::get_db]
set leaf_pitch   6.48
set branch_pitch 34.56
set leaf_cell    [$db findMaster BUFx4_ASAP7_75t_L]
set branch_cell  [$db findMaster BUFx8_ASAP7_75t_L]

# A buffer and the net it drives; the two take different names, since a
# netlist reader may refuse a cell and a wire of one name.
proc add_buffer {block master name x y dbu} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_out]
    [$inst findITerm Y] connect $net
    return $inst
}

# Placement has buffered scan_en already; the enables are taken off that
# tree, and it goes once it drives nothing.
set source [port_input_net $block [$block findBTerm scan_en]]
set leaves {}
set old_nets {}
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|ICG)} [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm SE]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    dict lappend leaves "[expr {int($x / $leaf_pitch)}]_[expr {int($y / $leaf_pitch)}]" [list $iterm $x $y]
    if {[$iterm getNet] ne $source} {
        dict set old_nets [[$iterm getNet] getName] 1
    }
}

proc centre {members} {
    set x 0.0
    set y 0.0
    foreach member $members {
        set x [expr {$x + [lindex $member 1]}]
        set y [expr {$y + [lindex $member 2]}]
    }
    list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
}

set branches {}
dict for {key members} $leaves {
    lassign [centre $members] x y
    set leaf [add_buffer $block $leaf_cell "scan_en_leaf_$key" $x $y $dbu]
    foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect [[$leaf findITerm Y] getNet]
    }
    dict lappend branches "[expr {int($x / $branch_pitch)}]_[expr {int($y / $branch_pitch)}]" [list $leaf $x $y]
}
dict for {key members} $branches {
    lassign [centre $members] x y
    set branch [add_buffer $block $branch_cell "scan_en_branch_$key" $x $y $dbu]
    foreach member $members {
        [[lindex $member 0] findITerm A] connect [[$branch findITerm Y] getNet]
    }
    [$branch findITerm A] connect $source
}
foreach name [dict keys $old_nets] {
    drop_dangling [$block findNet $name]
}
global_connect
puts "scan_stitch: scan_en tree of [dict size $branches] branch and [dict size $leaves] leaf buffers"

# Every clock gate's SE is driven from the scan_en port through buffers.
proc from_scan_enable {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq "scan_en"}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}
set stray {}
foreach inst $gates {
    if {![from_scan_enable [[$inst findITerm SE] getNet]]} {
        lappend stray [$inst getName]
    }
}
if {[llength $stray]} {
    error "scan_stitch: [llength $stray] clock gates have SE off scan_en: [lrange $stray 0 4]"
}
puts "scan_stitch: [llength $gates] clock gates with SE on scan_en"
