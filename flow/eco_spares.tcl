# ==============================================================================
# eco_spares.tcl : metal-only ECO from the spare cells of the layout
# ==============================================================================

set started     [clock seconds]
set patch_file  $::env(ECO_PATCH)
set result_odb  $::env(RESULTS_DIR)/5_route.odb
set summary     $::env(REPORTS_DIR)/5_0_eco_patch.rpt
set flow_dir    [file dirname [file normalize [info script]]]

file delete -force $result_odb $summary

# ------------------------------------------------------------------------------
# Start
# ------------------------------------------------------------------------------

# The routed database is rebuilt by make, and its DEF must equal the one
# recorded for the release, so that the change starts from the layout that
# was signed off.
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
    error "eco_spares: no checksum of 6_final.def in $::env(ECO_START_SUM)"
}
if {$def_sum ne $recorded} {
    error "eco_spares: the start layout's DEF has checksum $def_sum, and the release recorded $recorded"
}
puts "eco_spares: start layout matches the recorded checksum $recorded"

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_start.odb 5_0_start.sdc

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

source [file join [file dirname $flow_dir] scripts spare_list.tcl]
set ::eco_spare_cells [spare_list_verify $block $::env(ECO_START_SPARES) eco_spares]
puts "eco_spares: [dict size $::eco_spare_cells] spare cells in the start layout"

# Places and masters of every cell, which the change must leave as they are
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
        [$inst getOrient]]
}

# ------------------------------------------------------------------------------
# Netlist change
# ------------------------------------------------------------------------------

proc eco_find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco_spares: no cell $name in the layout"
    }
    return $inst
}

proc eco_find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco_spares: no net $name in the layout"
    }
    return $net
}

proc eco_touch {net} {
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set ::eco_touched_nets [$net getName] $net
    }
}

proc eco_new_net {name} {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} {
        error "eco_spares: net $name is already in the layout"
    }
    eco_touch [odb::dbNet_create [ord::get_db_block] $name]
}

# A used spare must be listed, of the listed kind, and still a spare.
proc eco_take_spare {name master} {
    if {![dict exists $::eco_spare_cells $name]} {
        error "eco_spares: $name is not on the spare list"
    }
    set inst [eco_find_inst $name]
    if {[[$inst getMaster] getName] ne $master} {
        error "eco_spares: $name is a [[$inst getMaster] getName], not a $master"
    }
    if {[dict exists $::eco_used_spares $name]} {
        error "eco_spares: $name is used twice"
    }
    dict set ::eco_used_spares $name [dict get $::eco_spare_cells $name]
    $inst setDoNotTouch 0
}

# The tie net of a spare is held against repair; the hold is lifted while a
# pin leaves it.
proc eco_connect {name pin net_name} {
    set inst  [eco_find_inst $name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco_spares: $name has no pin $pin"
    }
    set net [eco_find_net $net_name]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held
        eco_touch $old
    }
    $iterm connect $net
    eco_touch $net
}

source $patch_file

# No cell may have been added, removed, moved, flipped or resized.
if {[llength [$block getInsts]] != [dict size $placed]} {
    error "eco_spares: the change altered the cell count"
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name] || [dict get $placed $name] ne
        [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        error "eco_spares: the change altered the cell $name"
    }
}

# Every input of a used spare has left its tie net.
foreach name [dict keys $::eco_used_spares] {
    foreach iterm [[eco_find_inst $name] getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK} || ![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [spare_tie_driver $net] ne ""} {
            error "eco_spares: [$iterm getName] of the used spare $name is still tied or open"
        }
    }
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Only the nets whose pins changed lose their wires. The incremental global
# route is opened after the edits, and each such net is marked by taking one
# pin off and back on, as the router then routes only marked nets.
foreach net [dict values $::eco_touched_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco_spares: [dict size $::eco_touched_nets] nets to route again"

global_route -start_incremental
foreach net [dict values $::eco_touched_nets] {
    set iterm [lindex [$net getITerms] 0]
    if {$iterm eq ""} continue
    set inst [$iterm getInst]
    set held_inst [$inst isDoNotTouch]
    set held_net  [$net isDoNotTouch]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $held_inst
    $net setDoNotTouch $held_net
}

set congestion_report $::env(REPORTS_DIR)/congestion_eco_patch.rpt
file delete -force $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report

set overflow_edges 0
if {[file exists $congestion_report]} {
    set handle [open $congestion_report]
    set overflow_edges [regexp -all {violation type:} [read $handle]]
    close $handle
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
    error "eco_spares: the router left violations ($drc_report)"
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
    error "eco_spares: [llength $unrouted] nets are not routed: [lrange $unrouted 0 9]"
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_0_eco_patch_antennas.log]
if {$antennas} {
    error "eco_spares: $antennas antenna violations after the detailed route"
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

# The spares left over are listed for the next change, each proved still a
# spare. The used ones are functional logic from here on.
set remaining {}
foreach name [dict keys $::eco_spare_cells] {
    if {![dict exists $::eco_used_spares $name]} {
        lappend remaining [list $name {*}[dict get $::eco_spare_cells $name]]
    }
}
set spare_file $::env(RESULTS_DIR)/spare_cells.txt
spare_list_write $spare_file $remaining
spare_list_verify $block $spare_file eco_spares

set handle [open $summary w]
puts $handle "Metal-only ECO of [file tail $::env(ECO_START_DEF)], patch [file tail $patch_file]"
puts $handle ""
puts $handle "spare cells used         [dict size $::eco_used_spares]"
puts $handle "spare cells left         [llength $remaining]"
puts $handle "start cells changed      0"
puts $handle "nets routed again        [dict size $::eco_touched_nets]"
puts $handle "gcell edges over         $overflow_edges after the incremental global route"
puts $handle "run time                 [expr {[clock seconds] - $started}] s"
puts $handle ""
foreach name [lsort -dictionary [dict keys $::eco_used_spares]] {
    lassign [dict get $::eco_used_spares $name] group unit master
    lassign [[eco_find_inst $name] getLocation] x y
    puts $handle [format "used: %-14s group %-3s %-10s %-22s at %7.2f %7.2f um" \
        $name $group $unit $master [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
foreach name [lsort -dictionary [dict keys $::eco_touched_nets]] {
    puts $handle "routed: $name"
}
close $handle

write_db $result_odb
puts "eco_spares: wrote [file tail $result_odb], summary in $summary"
