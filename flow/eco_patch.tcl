# ==============================================================================
# eco_patch.tcl : functional ECO on the routed layout of release 1.1
# ==============================================================================

set started     [clock seconds]
set start_odb   $::env(ECO_START_ODB)
set patch_file  $::env(ECO_PATCH)
set result_odb  $::env(RESULTS_DIR)/5_route.odb
set summary     $::env(REPORTS_DIR)/5_0_eco_patch.rpt
set flow_dir    [file dirname [file normalize [info script]]]

file delete -force $result_odb $summary

# ------------------------------------------------------------------------------
# Start
# ------------------------------------------------------------------------------

# The routed database is rebuilt by make, and its DEF must equal the one
# recorded for the release, so that the ECO starts from the layout that was
# signed off.
set def_sum [lindex [exec sha256sum $::env(ECO_START_DEF)] 0]
set recorded ""
set handle [open $::env(ECO_START_SUM)]
foreach line [split [read $handle] \n] {
    if {[regexp {^([0-9a-f]{64})\s+6_final\.def$} [string trim $line] -> sum]} {
        set recorded $sum
    }
}
close $handle
if {$recorded eq ""} {
    error "eco_patch: no checksum of 6_final.def in $::env(ECO_START_SUM)"
}
if {$def_sum ne $recorded} {
    error "eco_patch: the start layout's DEF has checksum $def_sum, and the release recorded $recorded"
}
puts "eco_patch: start layout matches the recorded checksum $recorded"

# The start is copied into this variant's results by make, so that the
# flow's loader reads it with its libraries, corners and constraints.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_start.odb 5_0_start.sdc
set_dont_use $::env(DONT_USE_CELLS)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco_patch: no cell $name in the layout"
    }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco_patch: no net $name in the layout"
    }
    return $net
}

proc find_pin {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco_patch: [$inst getName] has no pin $pin"
    }
    return $iterm
}

# ------------------------------------------------------------------------------
# Netlist change
# ------------------------------------------------------------------------------

# The patch script calls these procedures. Every cell that it adds, and every
# net that it takes a pin off, is kept for placement and for the sweep.
set ::added_cells {}
set ::freed_nets  {}
set ::scan_flops  {}
set ::removed     {}
set ::rewired     0
set ::ties        0

proc eco_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
}

proc eco_cell {name master source} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "eco_patch: no cell $master in the library"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
    if {$inst eq "NULL"} {
        error "eco_patch: cannot add $name"
    }
    lappend ::added_cells $inst
}

proc tie_net {value} {
    incr ::ties
    set master [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
    set name   "eco_tie_$::ties"
    eco_cell $name $master tie
    set net [eco_net ${name}_net]
    [find_pin [find_inst $name] [expr {$value ? "H" : "L"}]] connect $net
    return $net
}

proc source_net {kind value} {
    if {$kind eq "tie"} {
        return [tie_net $value]
    }
    return [find_net $value]
}

proc eco_connect {name pin kind value} {
    set iterm [find_pin [find_inst $name] $pin]
    $iterm connect [source_net $kind $value]
}

proc free_pin {iterm} {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
        $iterm disconnect
        lappend ::freed_nets $net
    }
}

proc eco_rewire {name pin kind value} {
    set iterm [find_pin [find_inst $name] $pin]
    free_pin $iterm
    $iterm connect [source_net $kind $value]
    incr ::rewired
}

proc eco_port {port kind value} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set net [$bterm getNet]
    # The port keeps its net, and the net gets the new driver: the old driver's
    # output pin moves to a net of its own.
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            free_pin $iterm
        }
    }
    error "eco_patch: a changed output port ($port) is not handled by this stage"
}

# A clock pin takes the clock net of the nearest cell that shares its clock.
# A register takes a net that no other register of the change has joined,
# where there is one: three new flops on one leaf net of the control gate
# broke the clock slew limit at TT (62.6 ps).
set ::clock_loads {}
proc eco_clock {name siblings} {
    set inst [find_inst $name]
    set register [expr {![regexp {^ICG} [[$inst getMaster] getName]]}]
    set best ""
    set best_distance 1e30
    set spare ""
    set spare_distance 1e30
    set candidates {}
    set here [cell_centre $inst]
    set same_kind 0
    foreach sibling $siblings {
        set other [[ord::get_db_block] findInst $sibling]
        if {$other ne "NULL" && $other ne $inst && $register != [regexp {^ICG} [[$other getMaster] getName]]} {
            set same_kind 1
            break
        }
    }
    foreach sibling $siblings {
        set other [[ord::get_db_block] findInst $sibling]
        if {$other eq "NULL" || $other eq $inst} continue
        set net [[$other findITerm CLK] getNet]
        if {$net eq "NULL"} continue

        # A register joins the nets of registers, a gate those of gates, so
        # that each sits at the depth of the tree that its kind has.
        if {$same_kind && $register == [regexp {^ICG} [[$other getMaster] getName]]} continue
        if {$register && [dict exists $::clock_loads [$net getName]]} {
            lassign [cell_centre $other] x y
            set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
            if {$distance < $spare_distance} {
                set spare $net
                set spare_distance $distance
            }
            continue
        }
        lassign [cell_centre $other] x y
        set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
        dict set candidates $net $distance
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }

    # A register takes, of the nets within 20 um of the nearest, the one
    # with the fewest pins: one new flop on a loaded leaf net of the control
    # gate still put its slew 0.3 ps over the limit at TT.
    if {$register && $best ne ""} {
        set reach [expr {$best_distance + 20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
        set fewest [llength [$best getITerms]]
        dict for {net distance} $candidates {
            if {$distance <= $reach && [llength [$net getITerms]] < $fewest} {
                set best $net
                set fewest [llength [$net getITerms]]
            }
        }
    }
    if {$best eq ""} {
        set best $spare
    }
    if {$best eq ""} {
        error "eco_patch: no clock net found for $name"
    }
    if {$register} {
        dict incr ::clock_loads [$best getName]
    }
    set iterm [find_pin $inst CLK]
    free_pin $iterm
    $iterm connect $best
    incr ::rewired
}

# A removed register leaves its chain: its successor takes its scan input,
# with any hold buffers of the link.
proc link_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set name [[$iterm getMTerm] getName]
        set cell [$iterm getInst]
        if {$name eq "SI"} {
            lappend loads $iterm
        } elseif {[regexp {^(BUF|HB)} [[$cell getMaster] getName]] && [only_scan [[$cell findITerm Y] getNet]]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc only_scan {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set cell [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} continue
        if {[regexp {^(BUF|HB)} [[$cell getMaster] getName]] && [only_scan [[$cell findITerm Y] getNet]]} continue
        return 0
    }
    return 1
}

proc eco_remove {name} {
    set inst [find_inst $name]
    set si [$inst findITerm SI]
    set qn [$inst findITerm QN]
    if {$si ne "NULL" && $qn ne "NULL" && [$qn getNet] ne "NULL"} {
        set previous [$si getNet]
        foreach iterm [link_loads [$qn getNet]] {
            $iterm disconnect
            $iterm connect $previous
        }
        foreach bterm [[$qn getNet] getBTerms] {
            error "eco_patch: removed register $name drives port [$bterm getName]"
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                $iterm disconnect
                lappend ::freed_nets $net
            }
        } elseif {[$iterm getSigType] in {SIGNAL CLOCK}} {
            free_pin $iterm
        }
    }
    lappend ::removed $name
    odb::dbInst_destroy $inst
}

proc eco_scan {name} {
    lappend ::scan_flops [find_inst $name]
}

# Centre of a placed cell, or of the placed cells that share its nets
proc cell_centre {inst} {
    if {[$inst isPlaced]} {
        set box [$inst getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        if {[llength [$net getITerms]] > 64} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || ![$cell isPlaced]} continue
            set box [$cell getBBox]
            incr x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
    }
    if {!$count} {
        set core [[ord::get_db_block] getCoreArea]
        return [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Placement and wiring before the change, for the count of what moved
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set wired {}
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
        dict set wired [$net getName] [net_pins $net]
    }
}

source $flow_dir/grt_pre.tcl
remove_fillers

source $patch_file
puts "eco_patch: [llength $::added_cells] cells added, [llength $::removed] registers removed, $::rewired pins rewired"

# Synthesis ties SE of the gates that it infers low. As in the scan
# stitching of the layout, every new gate takes scan_en on SE instead, from
# the buffered net of the nearest old gate, so that its flops shift.
set old_gates {}
foreach inst [$block getInsts] {
    if {[regexp {^ICG} [[$inst getMaster] getName]] && $inst ni $::added_cells &&
        ![string match spare_* [$inst getName]] && [[$inst findITerm SE] getNet] ne "NULL"} {
        lappend old_gates $inst
    }
}
set gates_on_scan 0
foreach inst $::added_cells {
    if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
    lassign [cell_centre $inst] x y
    set best ""
    set best_distance 1e30
    foreach gate $old_gates {
        lassign [cell_centre $gate] gx gy
        set distance [expr {abs($gx - $x) + abs($gy - $y)}]
        if {$distance < $best_distance} {
            set best $gate
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco_patch: no clock gate with SE on scan_en for [$inst getName]"
    }
    set iterm [$inst findITerm SE]
    free_pin $iterm
    $iterm connect [[$best findITerm SE] getNet]
    incr gates_on_scan
}
puts "eco_patch: $gates_on_scan new clock gates with SE on scan_en"

# Repair leaves clock nets alone, and a new gate of synthesis' size drove
# its flops with 66 ps of slew at TT, over the 60 ps limit. New gates take
# ECO_CLOCK_GATE: with ICGx4DC their flops were still the latest sinks of
# the tree, 81.5 ps after the earliest at SS.
foreach inst $::added_cells {
    if {[[$inst getMaster] getName] eq "ICGx2_ASAP7_75t_L"} {
        $inst swapMaster [$db findMaster $::env(ECO_CLOCK_GATE)]
    }
}

# ------------------------------------------------------------------------------
# Sweep
# ------------------------------------------------------------------------------

# Logic that drives nothing once the change is in is removed, cone by cone.
proc net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    return [expr {$loads + [llength [$net getBTerms]]}]
}

# A net is swept once nothing reads it. Nets skipped because they still had
# loads are tried again until a pass removes nothing.
set swept {}
set work [lsort -unique $::freed_nets]
while {1} {
    set again {}
    set removed_any 0
    foreach net $work {
        if {[catch {$net getName}] || ![$net isValid]} continue
        if {[net_loads $net]} {
            lappend again $net
            continue
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver ne ""} {
            set master [[$driver getMaster] getName]
            if {[regexp {^(SDF|DFF|ICG|fakeregfile)} $master] || [$driver isDoNotTouch]} {
                continue
            }
            foreach iterm [$driver getITerms] {
                set input [$iterm getNet]
                if {$input ne "NULL" && ![$iterm isOutputSignal] && [$input getSigType] in {SIGNAL CLOCK}} {
                    $iterm disconnect
                    lappend again $input
                }
            }
            lappend swept [$driver getName]
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $net
        set removed_any 1
    }
    if {!$removed_any} break
    set work [lsort -unique $again]
}

# Every input pin must still have a driver.
set undriven {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set driven [llength [$net getBTerms]]
    set inputs 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driven 1
        } else {
            incr inputs
        }
    }
    if {$inputs && !$driven} {
        lappend undriven [$net getName]
    }
}
if {[llength $undriven]} {
    error "eco_patch: [llength $undriven] nets have loads and no driver after the change: [lrange $undriven 0 9]"
}
puts "eco_patch: [llength $swept] cells swept"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# A new flop joins the chain after the nearest scan flop on the same clock
# net, else after the nearest one with the same clock root.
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

# Only a flop whose output net holds its successor's scan input can take a
# new flop behind it: a link with a hold buffer is left as it is.
proc link_input {iterm} {
    set pin [[$iterm getMTerm] getName]
    return [expr {$pin eq "SI" || ($pin eq "A" && [string match eco_scan_hold_* [[$iterm getInst] getName]])}]
}

proc direct_link {inst} {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[link_input $iterm]} {
            return 1
        }
    }
    return 0
}

set ::scan_delays 0
proc scan_delay {iterm} {
    incr ::scan_delays
    set block [ord::get_db_block]
    set name  "eco_scan_hold_$::scan_delays"
    set cell  [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ECO_SCAN_DELAY_CELL)] $name]
    set net   [odb::dbNet_create $block ${name}_net]
    set link  [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$cell findITerm A] connect $link
    [$cell findITerm Y] connect $net
    lappend ::added_cells $cell
}

set chain_flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDF} [[$inst getMaster] getName]] && $inst ni $::scan_flops && [direct_link $inst]} {
        lappend chain_flops $inst
    }
}

set scan_enable [[$block findBTerm scan_en] getNet]
foreach flop $::scan_flops {
    lassign [cell_centre $flop] x y
    set root [clock_root $flop]
    set clock_net [[$flop findITerm CLK] getNet]
    set best ""
    set best_rank ""
    foreach other $chain_flops {
        set same_net [expr {[[$other findITerm CLK] getNet] eq $clock_net ? 0 : 1}]
        if {$same_net && [clock_root $other] ne $root} continue
        lassign [cell_centre $other] ox oy
        set rank [list $same_net [expr {abs($ox - $x) + abs($oy - $y)}]]
        if {$best eq "" || [lindex $rank 0] < [lindex $best_rank 0] ||
            ([lindex $rank 0] == [lindex $best_rank 0] && [lindex $rank 1] < [lindex $best_rank 1])} {
            set best $other
            set best_rank $rank
        }
    }
    if {$best eq ""} {
        error "eco_patch: no chain for [$flop getName] on clock $root"
    }

    # Previous QN -> new flop -> the previous flop's successor
    set link [[$best findITerm QN] getNet]
    set successor ""
    foreach iterm [$link getITerms] {
        if {[link_input $iterm]} {
            set successor $iterm
        }
    }
    set port_link [llength [$link getBTerms]]
    [$flop findITerm SE] connect [[$best findITerm SE] getNet]
    [$flop findITerm SI] connect $link
    set output [[$flop findITerm QN] getNet]
    if {$successor ne ""} {
        $successor disconnect
        $successor connect $output
    } elseif {$port_link} {
        error "eco_patch: [$best getName] ends a chain at a port; the new flop cannot follow it"
    } else {
        error "eco_patch: the link after [$best getName] has no scan input"
    }
    lappend chain_flops $flop

    # A link between two clock nets gets a delay cell at its scan input. The
    # new gates hang on leaf nets of the tree, and their links to the old
    # chain missed hold by up to 4 ps at sign-off's fast corner after the
    # hold rounds, which read them 17 ps better (run record "Functional ECO").
    # A delay cell at the scan input of a later new flop stays next to that
    # flop, so the old flop before it takes no new flop behind it. A later
    # flop of the same clock net goes in before a delay cell that leads to
    # the old chain.
    if {[[$best findITerm CLK] getNet] ne $clock_net} {
        scan_delay [$flop findITerm SI]
        set chain_flops [lsearch -all -inline -not -exact $chain_flops $best]
    }
    if {$successor ne "" && [[$successor getMTerm] getName] eq "SI" &&
        [[[$successor getInst] findITerm CLK] getNet] ne $clock_net} {
        scan_delay $successor
    }
}
puts "eco_patch: [llength $::scan_flops] flops stitched into the chains, $::scan_delays delay cells on links between clock nets"

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Groups for later metal-only changes, spread over the core in proportion to
# each unit's cell area, so that a unit with more logic has more spares near
# it. Each group's inputs are tied low by its own tie cell, and the group stays
# off the scan chains. The kit has no mux cell: an AO22 with the group's
# inverter on the select serves as one.
set spare_group {
    DFFHQNx1_ASAP7_75t_L DFFHQNx1_ASAP7_75t_L ICGx1_ASAP7_75t_L
    NAND2xp5_ASAP7_75t_L NAND2xp5_ASAP7_75t_L NOR2xp33_ASAP7_75t_L NOR2xp33_ASAP7_75t_L
    INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L AO22x1_ASAP7_75t_L AO22x1_ASAP7_75t_L
    BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L
}
set spare_share $::env(ECO_SPARE_SHARE)

# Cell area and cells of each unit (the first part of the name)
proc unit_of {inst} {
    return [string map {\\ {}} [lindex [split [$inst getName] .] 0]]
}

set unit_area  {}
set unit_cells {}
set cell_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    set unit [unit_of $inst]
    if {![regexp {^(u_|g_lane)} $unit]} continue
    dict incr unit_cells $unit
    dict set unit_area $unit [expr {[dict exists $unit_area $unit] ? [dict get $unit_area $unit] + $area : $area}]
}
set group_area 0.0
foreach name $spare_group {
    set master [$db findMaster $name]
    set group_area [expr {$group_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
set groups_wanted [expr {int(ceil($cell_area * $spare_share / $group_area))}]

# Groups by unit, at the unit's cells taken at even steps through its list,
# which spreads them over the area that the unit covers
set spare_sites {}
set units_total 0.0
dict for {unit area} $unit_area {
    set units_total [expr {$units_total + $area}]
}
set spares {}
set spare_index 0
foreach unit [lsort [dict keys $unit_area]] {
    set count [expr {int(round($groups_wanted * [dict get $unit_area $unit] / $units_total))}]
    if {$count < 1} continue
    set members {}
    foreach inst [$block getInsts] {
        if {[unit_of $inst] eq $unit && [[$inst getMaster] getType] eq "CORE" && [$inst isPlaced]} {
            lappend members $inst
        }
    }
    set members [lsort -command {apply {{a b} {
        set ya [lindex [$a getLocation] 1]
        set yb [lindex [$b getLocation] 1]
        if {$ya != $yb} { return [expr {$ya < $yb ? -1 : 1}] }
        return [expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}]
    }}} $members]
    set step [expr {double([llength $members]) / $count}]
    for {set group 0} {$group < $count} {incr group} {
        set anchor [lindex $members [expr {int(($group + 0.5) * $step)}]]
        lassign [$anchor getLocation] x y
        incr spare_index
        set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
        set tie [odb::dbInst_create $block $tie_master "spare_${spare_index}_tie"]
        set tie_net [odb::dbNet_create $block "spare_${spare_index}_low"]
        [$tie findITerm L] connect $tie_net
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        lappend spares $tie
        set cell 0
        foreach name $spare_group {
            incr cell
            set inst [odb::dbInst_create $block [$db findMaster $name] "spare_${spare_index}_$cell"]
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] && [$iterm getSigType] in {SIGNAL CLOCK}} {
                    $iterm connect $tie_net
                }
            }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend spares $inst
        }
        lappend spare_sites [list $spare_index $unit [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }
}
foreach inst $spares {
    $inst setDoNotTouch 1
}
puts "eco_patch: [llength $spare_sites] spare groups of [format %.3f $group_area] um2 ([llength $spares] cells)"

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# New cells start at the centre of the placed cells on their nets, twice over
# so that a cell between two new ones follows them. Cells of the start layout
# are locked, so that only new cells move.
set new_cells [concat $::added_cells]
for {set pass 0} {$pass < 2} {incr pass} {
    foreach inst $new_cells {
        if {[catch {$inst getName}]} continue
        $inst setPlacementStatus NONE
        lassign [cell_centre $inst] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}

set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $placed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
if {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)]} {
    set_placement_padding -global \
        -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
        -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
detailed_placement

# The copied logic has neither the buffers nor the sizes that synthesis
# gave it in place, so slew, load and setup are repaired on estimated wires
# before routing. The start's cells stay locked.
estimate_parasitics -placement
repair_design -verbose
repair_timing -setup -setup_margin 0 -skip_last_gasp -verbose
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Nets whose pins changed, were added or moved lose their wires and are
# routed again.
set touched {}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set changed 0
    if {![dict exists $placed $name]} {
        set changed 1
    } else {
        lassign [dict get $placed $name] master x y
        if {[list {*}[$inst getLocation]] ne [list $x $y]} {
            set changed 1
            incr moved
        }
    }
    if {!$changed} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set name [$net getName]
    if {![dict exists $wired $name] || [dict get $wired $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco_patch: [dict size $touched] nets to route again, $moved start cells moved"

# The incremental global route takes the nets whose pins change while it is
# open. With the repair on estimated wires inside that window, it left 214
# changed nets without guides, and so unrouted. The window is opened here
# instead, and each changed net is marked by taking one pin off and back on.
global_route -start_incremental
foreach net [dict values $touched] {
    set iterm [lindex [$net getITerms] 0]
    if {$iterm eq ""} continue
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $held
}

set congestion_report $::env(REPORTS_DIR)/congestion_eco_patch.rpt
file delete -force $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report

# A few gcell edges over the adjusted capacity, where tracks are still free,
# are left to the detailed router, whose result must be clean.
set overflow_edges 0
if {[file exists $congestion_report]} {
    set handle [open $congestion_report]
    set overflow_edges [regexp -all {violation type:} [read $handle]]
    close $handle
}
if {$overflow_edges > $::env(ECO_OVERFLOW_EDGES)} {
    error "eco_patch: $overflow_edges gcell edges over capacity after the incremental global route ($congestion_report)"
}

set drc_report $::env(REPORTS_DIR)/5_0_eco_patch_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
foreach {variable option} {OR_SEED -or_seed VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
                           VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
                           DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        lappend route_args $option $::env($variable)
    }
}
detailed_route {*}$route_args
if {[file exists $drc_report] && [file size $drc_report] > 0} {
    error "eco_patch: the router left violations ($drc_report)"
}
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    error "eco_patch: [llength $unrouted] nets are not routed: [lrange $unrouted 0 9]"
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_0_eco_patch_antennas.log]
if {$antennas} {
    error "eco_patch: $antennas antenna violations after the detailed route"
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

set core_area 0.0
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set logic_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE BLOCK} || [$master isFiller]} continue
    if {[regexp {^TAPCELL} [$master getName]]} continue
    set logic_area [expr {$logic_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}

set handle [open $summary w]
puts $handle "ECO of [file tail $start_odb], patch [file tail $patch_file]"
puts $handle ""
puts $handle "cells added              [llength $::added_cells]"
puts $handle "registers removed        [llength $::removed]"
puts $handle "pins rewired             $::rewired"
puts $handle "cells swept              [llength $swept]"
puts $handle "flops stitched           [llength $::scan_flops]"
puts $handle "spare groups             [llength $spare_sites] of [format %.3f $group_area] um2, [llength $spares] cells"
puts $handle "start cells moved        $moved"
puts $handle "nets routed again        [dict size $touched]"
puts $handle "gcell edges over        $overflow_edges after the incremental global route (at most $::env(ECO_OVERFLOW_EDGES))"
puts $handle [format "utilization              %.2f%% (cells and banks over the core)" [expr {100.0 * $logic_area / $core_area}]]
puts $handle "run time                 [expr {[clock seconds] - $started}] s"
foreach site $spare_sites {
    lassign $site index unit x y
    puts $handle [format "spare %3d %-24s %9.3f %9.3f" $index $unit $x $y]
}
foreach name $swept {
    puts $handle "swept: $name"
}
close $handle

write_db $result_odb
puts "eco_patch: wrote [file tail $result_odb], summary in $summary"
