# ==============================================================================
# check_floorplan.tcl : placed design against the floorplan and scan rules
# ==============================================================================

# Reads the loaded database, flow/config.mk and the level's settings
# (JDE_LEVEL, flow/LEVEL.mk) and top module (JDE_TOP, the level's name if
# not set); prints one line a rule and ends with the counts.

set root [file dirname [file dirname [file normalize [info script]]]]
set passed   0
set failed   0
set verdicts {}

proc verdict {name ok detail} {
    upvar #0 passed passed failed failed verdicts verdicts
    dict set verdicts $name $ok
    if {$ok} {
        incr passed
        puts "PASS $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}

# The spare list is read first, so that a missing one fails before the
# layout loads.
source $root/scripts/spare_list.tcl
if {[catch {spare_list_read [spare_list_path]} spare_cells]} {
    verdict spare_cells 0 $spare_cells
    puts "$passed passed, $failed failed"
    if {[info exists ::keep_running]} {
        return
    }
    exit 1
}

if {[ord::get_db_block] eq "NULL"} {
    read_db $::env(JDE_ODB)
}
set block  [ord::get_db_block]
set dbu    [expr {double([$block getDbUnitsPerMicron])}]

proc um {value} {
    upvar #0 dbu dbu
    expr {$value / $dbu}
}

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

set level [expr {[info exists ::env(JDE_LEVEL)] ? $::env(JDE_LEVEL) : "jde"}]
set top   [expr {[info exists ::env(JDE_TOP)] ? $::env(JDE_TOP) : $level}]
set settings {}
foreach file [list $root/flow/config.mk $root/flow/$level.mk] {
    if {![file readable $file]} {
        verdict settings 0 "no settings file $file for the level $level"
        puts "$passed passed, $failed failed"
        exit 1
    }
    set config [open $file]
    foreach line [split [read $config] "\n"] {
        if {[regexp {^(?:export\s+)?([A-Z_0-9]+)\s*:?=\s*(\S.*?)\s*$} $line -> key value]} {
            dict set settings $key $value
        }
    }
    close $config
}
foreach key {UTILIZATION_PCT ASPECT_RATIO CORE_MARGIN_UM CELL_AREA_UM2 BANK_AREA_UM2 BANK_CHANNEL_UM
             MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![dict exists $settings $key]} {
        verdict settings 0 "config.mk and $level.mk set no $key"
        puts "$passed passed, $failed failed"
        exit 1
    }
}
set target_util [dict get $settings UTILIZATION_PCT]
set target_aspect [dict get $settings ASPECT_RATIO]
set channel [dict get $settings BANK_CHANNEL_UM]

set die  [$block getDieArea]
set core [$block getCoreArea]

# ------------------------------------------------------------------------------
# Level
# ------------------------------------------------------------------------------

# The block is named after the level's top module, and its lane count is the
# one that this module sets.
set lanes_rtl ""
if {[file readable $root/rtl/$top.v]} {
    set handle [open $root/rtl/$top.v]
    regexp {parameter\s+LANES\s*=\s*([0-9]+)} [read $handle] -> lanes_rtl
    close $handle
}
set level_banks 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr level_banks
    }
}
verdict level [expr {[$block getName] eq $top && $lanes_rtl ne "" && $level_banks == 2 * $lanes_rtl}] \
    "block [$block getName] for the level $level with top $top, [expr {$lanes_rtl eq "" ? "no LANES in rtl/$top.v" : "$lanes_rtl lanes in rtl/$top.v"}], $level_banks banks placed"

# The outline that the level's settings derive: the cells and banks at the
# target utilization, 1.5:1, the width on 0.432 um and half a row grid of
# height to spare, as flow/config.mk writes it.
set core_need [expr {([dict get $settings CELL_AREA_UM2] + [dict get $settings BANK_AREA_UM2]) * 100.0 / $target_util}]
set margin    [dict get $settings CORE_MARGIN_UM]
set width     [expr {ceil($target_aspect * (sqrt($core_need / $target_aspect) + 2 * $margin + 1.08) / 0.432 - 1e-6) * 0.432}]
set height    [expr {$width / $target_aspect}]
verdict outline [expr {abs([um [$die dx]] - $width) < 0.002 && abs([um [$die dy]] - $height) < 0.002
                       && [$die xMin] == 0 && [$die yMin] == 0}] \
    [format "die %.3f x %.3f um, settings of %s derive %.3f x %.3f um" [um [$die dx]] [um [$die dy]] $level $width $height]

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

set aspect [expr {double([$die dx]) / [$die dy]}]
verdict aspect_ratio [expr {abs($aspect - $target_aspect) <= 0.005}] \
    [format "die %.3f x %.3f um, %.4f against %s" [um [$die dx]] [um [$die dy]] $aspect $target_aspect]

# Cells, taps and macros over the core. The placed design lacks scan flops,
# the clock tree and hold buffers, so it may lie up to 15% under the target.
set area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    if {[$master isBlock]} {
        lappend macros $inst
    }
}
set util [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
verdict utilization [expr {$util >= 0.85 * $target_util && $util <= $target_util + 1.0}] \
    [format "%.1f%% of the core, target %s%% (placed: %.1f to %.1f)" $util $target_util \
        [expr {0.85 * $target_util}] [expr {$target_util + 1.0}]]

# ------------------------------------------------------------------------------
# Banks
# ------------------------------------------------------------------------------

set banks {}
set bank_problems {}
foreach inst $macros {
    set name [$inst getName]
    if {![regexp {g_lane\\?\[([0-9]+)\\?\][./]u_(pattern|hist)_bank} $name -> lane kind]} {
        lappend bank_problems "$name is no lane bank"
        continue
    }
    dict set banks $lane $kind $inst
}
set lanes [dict size $banks]
verdict bank_count [expr {$lanes > 0 && [llength $macros] == 2 * $lanes && ![llength $bank_problems]}] \
    "[llength $macros] macros in $lanes lanes [join $bank_problems {; }]"

set orient_problems {}
set row_problems {}
set previous_x -1
for {set lane 0} {$lane < $lanes} {incr lane} {
    if {![dict exists $banks $lane pattern] || ![dict exists $banks $lane hist]} {
        lappend orient_problems "lane $lane lacks a bank"
        continue
    }
    set pattern [dict get $banks $lane pattern]
    set hist    [dict get $banks $lane hist]
    foreach {inst want} [list $pattern MY $hist R0] {
        if {[$inst getOrient] ne $want} {
            lappend orient_problems "[$inst getName] is [$inst getOrient], not $want"
        }
        if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
            lappend orient_problems "[$inst getName] is [$inst getPlacementStatus], not fixed"
        }
        set box [$inst getBBox]
        if {[$box yMax] != [$core yMax]} {
            lappend row_problems "[$inst getName] top at [um [$box yMax]], core top at [um [$core yMax]]"
        }
        if {round([um [$box yMin]] * 1000) % 48} {
            lappend row_problems "[$inst getName] at y [um [$box yMin]] is off the M4 tracks"
        }
    }
    set pattern_box [$pattern getBBox]
    set hist_box    [$hist getBBox]
    set gap [um [expr {[$hist_box xMin] - [$pattern_box xMax]}]]
    if {abs($gap - $channel) > 0.06} {
        lappend row_problems "lane $lane channel is $gap um, not $channel"
    }
    if {[$pattern_box xMin] <= $previous_x} {
        lappend row_problems "lane $lane is not east of lane [expr {$lane - 1}]"
    }
    set previous_x [$hist_box xMin]
    if {$lane == 0 && [$pattern_box xMin] != [$core xMin]} {
        lappend row_problems "lane 0 starts at [um [$pattern_box xMin]], not at the core edge"
    }
}
verdict macro_orientation [expr {![llength $orient_problems]}] \
    [expr {[llength $orient_problems] ? [join $orient_problems {; }] : "pattern banks MY, histogram banks R0, all fixed"}]
verdict bank_row [expr {![llength $row_problems]}] \
    [expr {[llength $row_problems] ? [join $row_problems {; }] : "flush with the core top, on M4 tracks, lanes west to east, channels of $channel um"}]

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# Each lane channel carries a soft blockage over its whole height, and no
# cell overlaps a bank.
set keepout_problems {}
set blockages [$block getBlockages]
for {set lane 0} {$lane < $lanes} {incr lane} {
    if {![dict exists $banks $lane pattern] || ![dict exists $banks $lane hist]} continue
    set lx [[[dict get $banks $lane pattern] getBBox] xMax]
    set ux [[[dict get $banks $lane hist] getBBox] xMin]
    set found 0
    foreach blockage $blockages {
        set box [$blockage getBBox]
        if {[$blockage isSoft] && [$box xMin] <= $lx && [$box xMax] >= $ux
                && [$box yMax] >= [$core yMax] && [$box yMin] <= [[[dict get $banks $lane hist] getBBox] yMin]} {
            set found 1
        }
    }
    if {!$found} {
        lappend keepout_problems "lane $lane channel has no soft blockage"
    }
}
set overlaps 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set mbox [$macro getBBox]
        if {[$box xMin] < [$mbox xMax] && [$box xMax] > [$mbox xMin]
                && [$box yMin] < [$mbox yMax] && [$box yMax] > [$mbox yMin]} {
            incr overlaps
        }
    }
}
if {$overlaps} {
    lappend keepout_problems "$overlaps cells overlap a bank"
}
verdict keepouts [expr {![llength $keepout_problems]}] \
    [expr {[llength $keepout_problems] ? [join $keepout_problems {; }] : "$lanes channels under soft blockages, no cell on a bank"}]

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Edge of each interface, from the interface specification
set sides {
    {^clk_smp$}                  west
    {^rst_smp_n$}                west
    {^scan_}                     west
    {^smp_}                      south
    {^m_axis_}                   east
    {^clk_ring$}                 north
    {^rst_ring_n$}               north
    {^ring_}                     north
}

set pin_problems {}
set places {}
set supply_pins 0
set max_level [[[ord::get_db_tech] findLayer [dict get $settings MAX_ROUTING_LAYER]] getRoutingLevel]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {[$bterm getSigType] in {POWER GROUND}} {
        incr supply_pins [llength $bpins]
        foreach bpin $bpins {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M9"} {
                    lappend pin_problems "supply pin $name on [[$box getTechLayer] getName], not M9"
                }
            }
        }
        continue
    }
    if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] in {NONE UNPLACED}} {
        lappend pin_problems "$name is not placed"
        continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [$box getTechLayer]
    if {[$layer getRoutingLevel] > $max_level} {
        lappend pin_problems "$name on [$layer getName], above [dict get $settings MAX_ROUTING_LAYER]"
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict set places $name [list $x $y]
    if {[$box xMin] <= [$die xMin]} {
        set edge west
    } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
    } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
    } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
    } else {
        set edge inside
    }
    set want ""
    foreach {pattern side} $sides {
        if {[regexp $pattern $name]} {
            set want $side
            break
        }
    }
    if {$want eq ""} {
        lappend pin_problems "$name has no edge in the interface table"
    } elseif {$edge ne $want} {
        lappend pin_problems "$name on the $edge edge, not $want"
    }
    if {[regexp {^m_axis_} $name] && ($y < [$die yMin] + [$die dy] / 3.0 || $y > [$die yMin] + 2 * [$die dy] / 3.0)} {
        lappend pin_problems "$name at y [um $y] lies outside the middle third"
    }
}

if {!$supply_pins} {
    lappend pin_problems "no supply pins"
}

if {[dict exists $places clk_smp]} {
    lassign [dict get $places clk_smp] x y
    if {[um [expr {$x - [$die xMin]}]] > 10.0 || [um [expr {$y - [$die yMin]}]] > 10.0} {
        lappend pin_problems "clk_smp at [um $x] [um $y] is not at the southwest corner"
    }
} else {
    lappend pin_problems "no clk_smp pin"
}

# Sample word bits rise from west to east, sample 0 westmost.
set previous -1
for {set bit 0} {[dict exists $places "smp_data\[$bit\]"]} {incr bit} {
    set x [lindex [dict get $places "smp_data\[$bit\]"] 0]
    if {$x <= $previous} {
        lappend pin_problems "smp_data\[$bit\] is not east of smp_data\[[expr {$bit - 1}]\]"
    }
    set previous $x
}
if {$bit != 160} {
    lappend pin_problems "found $bit sample bits, not 160"
}

verdict pin_sides [expr {![llength $pin_problems]}] \
    [expr {[llength $pin_problems] ? [join [lrange $pin_problems 0 9] {; }] : "[dict size $places] signal pins on their edges, samples in order, stream in the middle third, $supply_pins supply pins on M9"}]

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set layers "[dict get $settings MIN_ROUTING_LAYER]-[dict get $settings MAX_ROUTING_LAYER]"
verdict routing_layers [expr {$layers eq "M2-M7"}] "signals on $layers; M8 and M9 carry the chip grid"

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# The listed spare cells are left out of the scan and load rules below, so
# each must be a spare: inputs on tie cells, outputs open, on no chain.
set spare_faults [spare_list_faults $block $spare_cells]
verdict spare_cells [expr {[dict size $spare_cells] && ![llength $spare_faults]}] \
    [expr {[llength $spare_faults] ? "[llength $spare_faults] of [dict size $spare_cells] listed cells are no spares: [join [lrange $spare_faults 0 4] {; }]" : "[dict size $spare_cells] listed cells are spares, inputs tied, outputs open"}]

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# A chain runs from scan_in[k] through SI and QN of scan flops to scan_out[k].
# Chains 0 to 2 are clocked by clk_smp and chain 3 by clk_ring, and no chain
# ends on a synchronizer's first stage. The last flop reaches its port
# through the AND with scan_en that holds the port low outside shift.
proc sink_pins {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

proc scan_inputs_behind {net {depth 0}} {
    # SI pins that a net reaches directly or through buffers and inverters,
    # which repair may put between the flops of a chain.
    set found {}
    foreach iterm [sink_pins $net] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found $iterm
        } elseif {$depth < 8 && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            lappend found {*}[scan_inputs_behind [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
        }
    }
    return $found
}

proc ports_behind {net {depth 0}} {
    # Output ports that a net reaches directly, or through buffers and the
    # A input of an AND (the scan_en gate before each scan_out).
    set found {}
    foreach bterm [$net getBTerms] {
        lappend found [$bterm getName]
    }
    if {$depth < 8} {
        foreach iterm [sink_pins $net] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|HB)} $master] || ([regexp {^AND2} $master] && [[$iterm getMTerm] getName] eq "A")} {
                lappend found {*}[ports_behind [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
            }
        }
    }
    return $found
}

proc clock_root {inst} {
    # The port at the root of a flop's clock, through buffers and clock gates.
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
        set input [expr {[regexp {^ICG} [[$cell getMaster] getName]] ? "CLK" : "A"}]
        set net [[$cell findITerm $input] getNet]
    }
    return ""
}

set chain_problems {}
set chains 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} continue
    set net [$bterm getNet]
    set flops 0
    set roots {}
    set ends {}
    set next [expr {$net eq "NULL" ? {} : [scan_inputs_behind $net]}]
    while {[llength $next] == 1} {
        set flop [[lindex $next 0] getInst]
        incr flops
        dict set roots [clock_root $flop] 1
        set last $flop
        set out [[$flop findITerm QN] getNet]
        set next [scan_inputs_behind $out]
        set ends [ports_behind $out]
    }
    if {[llength $next] > 1} {
        lappend chain_problems "chain $chain forks after [$last getName]"
    }
    if {!$flops} {
        lappend chain_problems "scan_in\[$chain\] reaches no scan flop"
        continue
    }
    incr chains
    set want_clock [expr {$chain == 3 ? "clk_ring" : "clk_smp"}]
    if {[dict keys $roots] ne [list $want_clock]} {
        lappend chain_problems "chain $chain is clocked by [dict keys $roots], not $want_clock alone"
    }
    if {"scan_out\[$chain\]" ni $ends} {
        lappend chain_problems "chain $chain ends at '$ends' after $flops flops, not at scan_out\[$chain\]"
    }
    if {[regexp {first_stage} [$last getName]]} {
        lappend chain_problems "chain $chain ends on the synchronizer stage [$last getName]"
    }

}
verdict scan_chains [expr {$chains == 4 && ![llength $chain_problems]}] \
    [expr {[llength $chain_problems] ? "$chains chains; [join $chain_problems {; }]" : "4 chains, 0 to 2 on clk_smp, 3 on clk_ring"}]

# scan_en reaches every scan flop and clock gate through a tree of buffers.
proc enable_tree {net depth} {
    # {enables reached, deepest level, largest fanout} below a net
    set reached 0
    set deepest $depth
    set widest [llength [sink_pins $net]]
    foreach iterm [sink_pins $net] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SE"} {
            incr reached
        } elseif {$depth < 32 && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            lassign [enable_tree [[$inst findITerm Y] getNet] [expr {$depth + 1}]] count level fanout
            incr reached $count
            set deepest [expr {max($deepest, $level)}]
            set widest [expr {max($widest, $fanout)}]
        }
    }
    list $reached $deepest $widest
}
set enables 0
foreach inst [$block getInsts] {
    if {[regexp {^(SDF|ICG)} [[$inst getMaster] getName]] && ![dict exists $spare_cells [$inst getName]]} {
        incr enables
    }
}
set port_net [[$block findBTerm scan_en] getNet]
lassign [expr {$port_net eq "NULL" ? {0 0 0} : [enable_tree $port_net 0]}] reached deepest widest
verdict scan_enable_tree [expr {$reached == $enables && $enables > 0 && $deepest <= 8 && $widest <= 100}] \
    "scan_en reaches $reached of $enables enables through $deepest levels, largest fanout $widest (limits 8 and 100)"

# In shift every flop must be clocked, so every clock gate, inferred or
# instantiated, has its SE driven from scan_en through buffers.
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
set gates 0
set stray {}
foreach inst [$block getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]] || [dict exists $spare_cells [$inst getName]]} continue
    incr gates
    if {![from_scan_enable [[$inst findITerm SE] getNet]]} {
        lappend stray [$inst getName]
    }
}
verdict clock_gate_enables [expr {$gates > 0 && ![llength $stray]}] \
    [expr {[llength $stray] ? "[llength $stray] of $gates clock gates have SE off scan_en: [lrange $stray 0 4]" : "$gates clock gates with SE on scan_en"}]

# ------------------------------------------------------------------------------
# Cells without loads
# ------------------------------------------------------------------------------

# Every standard cell but the listed spares drives a pin or a port. A chain
# of buffers that lost its loads when scan_en was wired anew once stayed
# behind.
set idle {}
set spare_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[dict exists $spare_cells [$inst getName]]} {
        incr spare_count
        continue
    }
    set outputs 0
    set loads 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        incr loads [llength [$net getBTerms]]
        foreach sink [$net getITerms] {
            if {[$sink isInputSignal]} {
                incr loads
            }
        }
    }
    if {$outputs && !$loads} {
        lappend idle [$inst getName]
    }
}
verdict cell_loads [expr {![llength $idle]}] \
    [expr {[llength $idle] ? "[llength $idle] cells drive nothing: [lrange $idle 0 4]" : "every cell drives a pin or a port, $spare_count listed spare cells left out"}]

puts "$passed passed, $failed failed"

# A caller that reads the verdicts itself sets keep_running.
if {$failed && ![info exists ::keep_running]} {
    exit 1
}
