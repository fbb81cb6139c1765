# ==============================================================================
# eco.tcl : hold margin and setup ECO on the routed layout
# ==============================================================================

# Without USE_FILL the flow's density fill step only copies 5_route.odb to
# 6_1_fill.odb. This stage writes that file in its place, so fill must stay
# off.
if {[info exists ::env(USE_FILL)] && $::env(USE_FILL)} {
    error "eco: USE_FILL is set, but this stage writes 6_1_fill.odb in place of the density fill step"
}

set hold_margin  $::env(ECO_HOLD_MARGIN)
set hold_target  [expr {$hold_margin + $::env(ECO_HOLD_GUARD)}]
set hold_aim     [expr {$hold_target + 1}]
set setup_target 0.0
# Setup repair aims at the release aim of +15 ps at SS and 2 ps past it, as
# hold does, since this stage's timer read the slow corner up to 0.9 ps better
# than sign-off on the layouts of release 2.2. Ends under the aim are repaired
# where resizing and buffering can, but only a miss of the target fails.
set setup_aim    17.0
set allow_miss   [expr {[info exists ::env(ECO_ALLOW_MISS)] && [string is true -strict $::env(ECO_ALLOW_MISS)]}]
set delay_cell   $::env(ECO_DELAY_CELL)
set routed_odb   $::env(RESULTS_DIR)/5_route.odb
set result_odb   $::env(RESULTS_DIR)/6_1_fill.odb
set wires        $::env(OBJECTS_DIR)/eco
set summary_file $::env(REPORTS_DIR)/5_4_eco.rpt
set started      [clock seconds]
set flow_dir     [file dirname [file normalize [info script]]]
set ::env(JDE_ROOT) [file dirname $flow_dir]

file delete -force $result_odb $summary_file

# ------------------------------------------------------------------------------
# Design, corners and constraints
# ------------------------------------------------------------------------------

# The flow repairs at its slow and fast corners. The margin holds at the
# typical corner too, so the ECO loads all three.
set ::env(CORNERS) $::env(ECO_CORNERS)
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# Spare cells as placed, proved again before the layout is written
source $::env(JDE_ROOT)/scripts/spare_list.tcl
set spare_file $::env(RESULTS_DIR)/spare_cells.txt
spare_list_verify $block $spare_file eco

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

# The wires are extracted by OpenROAD, with the hand-off views' script, from
# a DEF of the layout, and read back for each corner. The router's own
# extraction gave 9% more capacitance than OpenROAD's with the same rules
# (half as much again to ground, a third less coupling), and read hold at a
# bank input 6 ps better than sign-off (run record "Hold margin ECO").
#
# The extraction writes no parasitics for a net without wires, and read_spef
# leaves such a net with those of the last reading. A net that a round left
# unrouted would then be timed on its old wires, while sign-off times it on
# its pins alone, which put hold at the new clock gates' scan links of
# release 1.2 well over sign-off's at FF. A net with two or more pins and no
# wires therefore stops the stage.
proc unrouted_nets {block} {
    set names {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        lappend names [$net getName]
    }
    return $names
}

proc extract_wires {stem} {
    set unrouted [unrouted_nets [ord::get_db_block]]
    if {[llength $unrouted]} {
        error "eco: [llength $unrouted] nets have no wires, so their parasitics would be stale ([lrange $unrouted 0 4])"
    }
    write_def $stem.def
    set ::env(JDE_DEF)     $stem.def
    set ::env(JDE_CORNERS) extracted
    set ::env(JDE_SPEF)    ${stem}_%s.spef
    file delete -force ${stem}_extracted.spef
    if {[catch {exec openroad -no_init -no_splash -threads 1 -exit \
                    $::env(JDE_ROOT)/scripts/views/extract.tcl > ${stem}_extract.log 2>@1}]} {
        error "eco: the extraction failed ([file tail ${stem}_extract.log])"
    }
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner ${stem}_extracted.spef
    }
}

# Worst setup and hold at each corner, with the ends under the hold target
# and under the setup target
proc corner_timing {hold_target setup_target} {
    set timing {}
    foreach corner $::env(CORNERS) {
        set hold_ends {}
        foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $hold_target \
                          -group_path_count 1000000 -endpoint_path_count 1] {
            lappend hold_ends [get_full_name [get_property $path endpoint]]
        }
        set setup_ends {}
        foreach path [find_timing_paths -path_delay max -corner $corner -slack_max $setup_target \
                          -group_path_count 1000000 -endpoint_path_count 1] {
            lappend setup_ends [get_full_name [get_property $path endpoint]]
        }
        dict set timing $corner [dict create \
            setup [worst_slack -max -corner $corner] hold [worst_slack -min -corner $corner] \
            hold_ends [lsort -unique $hold_ends] setup_ends [lsort -unique $setup_ends]]
    }
    return $timing
}

proc all_ends {timing key} {
    set ends {}
    dict for {corner figures} $timing {
        lappend ends {*}[dict get $figures $key]
    }
    return [lsort -unique $ends]
}

proc print_timing {title timing hold_target setup_target} {
    puts [format "eco: %s" $title]
    puts [format "eco:   %-8s %12s %12s %16s %17s" corner "setup (ps)" "hold (ps)" \
        "setup ends < [format %g $setup_target]" "hold ends < [format %g $hold_target]"]
    dict for {corner figures} $timing {
        puts [format "eco:   %-8s %12.2f %12.2f %16d %17d" $corner [dict get $figures setup] \
            [dict get $figures hold] [llength [dict get $figures setup_ends]] \
            [llength [dict get $figures hold_ends]]]
    }
}

# The constraints are read as sign-off reads them: after the wires, which
# are then read again.
extract_wires $wires
set ::clock_tree_built 1
source $::env(JDE_SDC)
foreach corner $::env(CORNERS) {
    read_spef -corner $corner ${wires}_extracted.spef
}

set before [corner_timing $hold_target $setup_aim]
print_timing "routed layout" $before $hold_target $setup_aim

set hold_missed  [all_ends $before hold_ends]
set setup_missed [all_ends $before setup_ends]

# ------------------------------------------------------------------------------
# Nothing to mend
# ------------------------------------------------------------------------------

proc summary_table {channel before after} {
    puts $channel [format "%-8s %14s %14s %14s %14s" corner "setup before" "setup after" "hold before" "hold after"]
    foreach corner [dict keys $after] {
        puts $channel [format "%-8s %14.2f %14.2f %14.2f %14.2f" $corner \
            [dict get $before $corner setup] [dict get $after $corner setup] \
            [dict get $before $corner hold] [dict get $after $corner hold]]
    }
    puts $channel ""
}

# The routed database goes on unchanged, as the density fill step would
# pass it.
if {![llength $hold_missed] && ![llength $setup_missed]} {
    file copy -force $routed_odb $result_odb
    set summary [open $summary_file w]
    puts $summary "ECO of [file tail $routed_odb], hold target $hold_target ps (margin $hold_margin ps), setup target $setup_target ps, aim $setup_aim ps"
    puts $summary ""
    summary_table $summary $before $before
    puts $summary "no end under the hold target or the setup aim, layout unchanged"
    puts $summary "run time                  [expr {[clock seconds] - $started}] s"
    puts $summary "PASS"
    close $summary
    puts "eco: nothing to mend, [file tail $result_odb] is [file tail $routed_odb]"
    exit
}

# ------------------------------------------------------------------------------
# Rounds
# ------------------------------------------------------------------------------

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

proc destroy_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# Cells named as sources of the router's violations
proc knot_cells {block report} {
    set handle [open $report]
    set text [read $handle]
    close $handle
    set cells {}
    foreach {match name} [regexp -all -inline {inst:(\S+)} $text] {
        set inst [$block findInst [string map {\\ {}} $name]]
        if {$inst eq "NULL"} {
            set inst [$block findInst $name]
        }
        if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $cells $inst] < 0} {
            lappend cells $inst
        }
    }
    return $cells
}

# Moves the cells by legalization with two free sites each side, all other
# cells locked, and returns their signal and clock nets by name.
proc open_knots {block cells} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $cells $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -instances [lmap inst $cells {$inst getName}] -left 2 -right 2
    detailed_placement
    set_placement_padding -instances [lmap inst $cells {$inst getName}] -left 0 -right 0
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set nets {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set nets [$net getName] $net
            }
        }
    }
    return $nets
}

# The global route stage's capacity by layer, which also clears old
# congestion reports.
source $flow_dir/grt_pre.tcl
if {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)]} {
    set_placement_padding -global \
        -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
        -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}

set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
foreach {variable option} {OR_SEED -or_seed VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
                           VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
                           DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        lappend route_args $option $::env($variable)
    }
}

remove_fillers

# Repair works on estimated wires for the new cells, and the routed wires can
# take an end back under its target. Each round starts from the layout that
# the last one routed. The rounds end when nothing is under either target,
# or when a round changes nothing.
set rounds      3
set timing      $before
set added       {}
set resized     {}
set moved       {}
set delayed     {}
set no_room     {}
set no_pin      {}
set untouchable {}
set rerouted    {}
set touched     {}
set opened      {}
set round_log   {}
for {set round 1} {$round <= $rounds} {incr round} {
    set hold_ends  [all_ends $timing hold_ends]
    set setup_ends [all_ends $timing setup_ends]
    if {![llength $hold_ends] && ![llength $setup_ends]} break

    # Placement and wiring as routed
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
    global_route -start_incremental

    # Repair. Cells stay where they are routed, and setup repair leaves the
    # clock tree as built. Hold is aimed 1 ps past its target, and only the
    # ends under the aim are padded. By default the repair also pads ends
    # that meet it, which took 893 cells for 55 ends on a layout that the
    # flow had repaired to 13 ps.
    if {[llength $setup_ends]} {
        repair_timing -setup -setup_margin $setup_aim -skip_cell_moves -skip_last_gasp -verbose
    }
    if {[llength $hold_ends]} {
        repair_timing -hold -hold_margin $hold_aim -hold_missed_only -skip_cell_moves -verbose
    }

    # Hold repair can leave a few ends. Each of those gets a delay cell in
    # front of its pin where the setup side has room for it, which is taken
    # as twice the delay of a BUFx2 with its wire at the slow corner (25 ps).
    set setup_room 50.0
    for {set pass 1} {$pass <= 3} {incr pass} {
        set left [find_timing_paths -path_delay min -slack_max $hold_aim \
                      -group_path_count 1000000 -endpoint_path_count 1]
        if {![llength $left]} break
        set inserted 0
        foreach path $left {
            set pin   [get_property $path endpoint]
            set name  [get_full_name $pin]
            set iterm [$block findITerm $name]
            if {$iterm eq "NULL" || [get_property $pin direction] ne "input"} {
                lappend no_pin $name
                continue
            }
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch]} {
                lappend untouchable $name
                continue
            }
            if {[get_property $pin slack_max] < $setup_target + $setup_room} {
                lappend no_room $name
                continue
            }
            insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name eco_hold -net_name eco_hold
            lappend delayed $name
            incr inserted
        }
        puts "eco: round $round, pass $pass, delay cells before $inserted of [llength $left] ends under $hold_aim ps"
        if {!$inserted} break
    }

    # A hold buffer on a wide net, such as a bank's write mask, can break the
    # slew limit at the slow corner, so the round ends with a design repair.
    repair_design -verbose

    # Unchanged cells are locked, so that only new and resized cells move.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $placed $name] || [$inst getPlacementStatus] ne "PLACED"} continue
        if {[[$inst getMaster] getName] eq [lindex [dict get $placed $name] 0]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Nets whose pins changed or moved
    set round_added 0
    set round_nets  {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $placed $name]} {
            lappend added $name
            incr round_added
        } else {
            lassign [dict get $placed $name] master x y
            if {[[$inst getMaster] getName] ne $master} {
                lappend resized $name
            } elseif {[list {*}[$inst getLocation]] ne [list $x $y]} {
                lappend moved $name
            } else {
                continue
            }
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set round_nets [$net getName] $net
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set name [$net getName]
        if {![dict exists $wired $name] || [dict get $wired $name] ne [net_pins $net]} {
            dict set round_nets $name $net
        }
    }
    set touched [dict merge $touched $round_nets]
    if {![dict size $round_nets]} {
        global_route -end_incremental
        lappend round_log "round $round: [llength $hold_ends] hold and [llength $setup_ends] setup ends under aim, nothing changed"
        break
    }

    # Routing
    destroy_wires [dict values $round_nets]
    set congestion_report $::env(REPORTS_DIR)/congestion_eco.rpt
    global_route -end_incremental -congestion_report_file $congestion_report
    set overflow_edges 0
    if {[file exists $congestion_report]} {
        set handle [open $congestion_report]
        set overflow_edges [regexp -all {violation type:} [read $handle]]
        close $handle
    }
    set allowed [expr {[info exists ::env(ECO_OVERFLOW_EDGES)] ? $::env(ECO_OVERFLOW_EDGES) : 0}]
    if {$overflow_edges > $allowed} {
        error "eco: $overflow_edges gcell edges are over capacity after the incremental global route ($congestion_report)"
    }

    # The router can stop with DRT-1231 on a pin without an access point, on
    # a net that the ECO did not touch. The wires of the nets so named are
    # destroyed as well, and the route is run again.
    for {set attempt 1} {1} {incr attempt} {
        if {![catch {detailed_route {*}$route_args} message]} break
        if {$attempt == 3 || ![regexp {DRT-1231} $message]} {
            error "eco: detailed route failed: $message"
        }
        set nets {}
        foreach word [regexp -all -inline {\S+} $message] {
            set iterm [$block findITerm [string trim $word {.,;:'"()}]]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                dict set nets [[$iterm getNet] getName] [$iterm getNet]
            }
        }
        if {![dict size $nets]} {
            error "eco: detailed route stopped with DRT-1231, but no pin of the design could be read from it: $message"
        }
        puts "eco: DRT-1231 on [dict keys $nets], routing their nets again"
        lappend rerouted {*}[dict keys $nets]
        destroy_wires [dict values $nets]
    }

    # A knot that the router cannot open is given room: the cells that its
    # violations name move to the nearest sites with two free sites on each
    # side, every other cell locked, and their nets are routed again. Seen
    # once at the pins of two abutting cells in the fit sequencer of four
    # lanes (DRT-9910, three end-of-line faults on M2 after six rounds).
    for {set attempt 1} {$attempt <= 2 && [file exists $drc_report] && [file size $drc_report] > 0} {incr attempt} {
        set cells [knot_cells $block $drc_report]
        if {![llength $cells]} break
        global_route -start_incremental
        set nets [open_knots $block $cells]
        destroy_wires [dict values $nets]
        global_route -end_incremental
        detailed_route {*}$route_args
        lappend opened {*}[lmap inst $cells {$inst getName}]
        set touched [dict merge $touched $nets]
        puts "eco: knot at [lmap inst $cells {$inst getName}] given room, [dict size $nets] nets routed again"
    }
    if {[file exists $drc_report] && [file size $drc_report] > 0} {
        error "eco: the router left violations ($drc_report)"
    }
    set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log]
    if {$antennas} {
        error "eco: $antennas antenna violations after the detailed route"
    }

    extract_wires $wires
    set timing [corner_timing $hold_target $setup_aim]
    print_timing "after round $round" $timing $hold_target $setup_aim
    lappend round_log [format "round %d: %d hold and %d setup ends under aim, %d cells added, %d nets routed again" \
        $round [llength $hold_ends] [llength $setup_ends] $round_added [dict size $round_nets]]
}
set no_room     [lsort -unique $no_room]
set no_pin      [lsort -unique $no_pin]
set untouchable [lsort -unique $untouchable]

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

set after $timing
set missed {}
dict for {corner figures} $after {
    if {[dict get $figures hold] < $hold_target} {
        lappend missed [format "hold at %s is %.2f ps, under %g ps" $corner [dict get $figures hold] $hold_target]
    }
    if {[dict get $figures setup] < $setup_target} {
        lappend missed [format "setup at %s is %.2f ps, under %g ps" $corner [dict get $figures setup] $setup_target]
    }
}
set hold_left  [all_ends $after hold_ends]
set setup_left [all_ends $after setup_ends]
set fixed 0
foreach name $hold_missed {
    if {$name ni $hold_left} {
        incr fixed
    }
}

# Fewer loads on a net speed up its other pins, so an end can fall under the
# target that was over it before.
set fallen 0
foreach name $hold_left {
    if {$name ni $hold_missed} {
        incr fallen
    }
}

set summary [open $summary_file w]
puts $summary "ECO of [file tail $routed_odb], hold target $hold_target ps (margin $hold_margin ps), setup target $setup_target ps, aim $setup_aim ps"
puts $summary ""
summary_table $summary $before $after
puts $summary "hold ends under target    [llength $hold_missed] before, $fixed of them mended, [llength $hold_left] after, $fallen of them new"
puts $summary "setup ends under aim      [llength $setup_missed] before, [llength $setup_left] after"
puts $summary "cells added               [llength $added], of which [llength $delayed] delay cells ($delay_cell)"
puts $summary "cells resized             [llength [lsort -unique $resized]]"
puts $summary "cells moved               [llength [lsort -unique $moved]]"
puts $summary "nets routed again         [dict size $touched], and [llength $rerouted] after DRT-1231"
puts $summary "cells given room at knots [llength [lsort -unique $opened]]"
puts $summary "ends without setup room   [llength $no_room]"
puts $summary "ends on no input pin      [llength $no_pin]"
puts $summary "ends on dont_touch nets   [llength $untouchable]"
puts $summary "run time                  [expr {[clock seconds] - $started}] s"
foreach line $round_log {
    puts $summary $line
}
foreach line $missed {
    puts $summary "MISSED: $line"
}
if {![llength $missed]} {
    puts $summary "PASS"
} elseif {$allow_miss} {
    puts $summary "MISSED, written as ECO_ALLOW_MISS asks"
} else {
    puts $summary "FAIL"
}
foreach {title names} [list "hold left" $hold_left "setup left" $setup_left \
                           "no setup room" $no_room "no input pin" $no_pin "dont_touch net" $untouchable] {
    foreach name $names {
        puts $summary "$title: $name"
    }
}
close $summary

if {[llength $missed] && !$allow_miss} {
    error "eco: [join $missed {; }] (see $summary_file)"
}
spare_list_verify $block $spare_file eco
write_db $result_odb
puts "eco: wrote [file tail $result_odb], summary in $summary_file"
