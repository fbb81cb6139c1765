# ==============================================================================
# eco_picture.tcl : picture of a metal-only change, its cells highlighted
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(JDE_DEF)

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# The used spares are those of the start list that the change's list left out.
proc listed_cells {path} {
    set handle [open $path]
    set names {}
    foreach line [lrange [split [string trim [read $handle]] \n] 1 end] {
        dict set names [lindex $line 0] 1
    }
    close $handle
    return $names
}
set before [listed_cells $::env(JDE_SPARES_BEFORE)]
set after  [listed_cells $::env(JDE_SPARES_AFTER)]
set used   {}
foreach name [dict keys $before] {
    if {![dict exists $after $name]} {
        lappend used $name
    }
}
if {![llength $used]} {
    error "eco_picture: no spare cell was used"
}

# The picture spans the used cells and the pins of the change's nets, with a
# margin of 4 um.
set xs {}
set ys {}
foreach name $used {
    set box [[$block findInst $name] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
    select -type Inst -name $name -highlight 0
}
foreach net [$block getNets] {
    if {![string match eco_* [$net getName]]} continue
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    select -type Net -name [$net getName] -highlight 1
}
set area [list [expr {[tcl::mathfunc::min {*}$xs] / $dbu - 4}] [expr {[tcl::mathfunc::min {*}$ys] / $dbu - 4}] \
               [expr {[tcl::mathfunc::max {*}$xs] / $dbu + 4}] [expr {[tcl::mathfunc::max {*}$ys] / $dbu + 4}]]

save_image -area $area -resolution $::env(JDE_RESOLUTION) \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(JDE_IMAGE)
puts "eco_picture: [llength $used] used spares, area $area um, in $::env(JDE_IMAGE)"
exit
