# ==============================================================================
# clock_gating.tcl : share of flops behind a clock gate
# ==============================================================================

set clock_ports   {clk_smp clk_ring}
set minimum_share 90.0

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# Spare cells hold their clock pins low and are left out by their list,
# read first, so that a missing one fails before the design loads. A netlist
# from synthesis has no spare cells, and its caller says so with "none";
# with that, any spare flop fails the clock tracing below.
source [file join [file dirname [file dirname [file normalize [info script]]]] scripts spare_list.tcl]
if {[catch {
    set spare_cells {}
    if {[spare_list_path] ne "none"} {
        set spare_cells [spare_list_read [spare_list_path]]
    }
} message]} {
    puts "clock_gating: FAIL spare list: $message"
    exit 1
}

if {[ord::get_db_block] eq "NULL"} {
    if {[info exists ::env(JDE_ODB)]} {
        if {![file readable $::env(JDE_ODB)]} {
            error "clock_gating: FAIL no database $::env(JDE_ODB)"
        }
        read_db $::env(JDE_ODB)
    } elseif {[info exists ::env(JDE_NETLIST)]} {
        if {![file readable $::env(JDE_NETLIST)]} {
            error "clock_gating: FAIL no netlist $::env(JDE_NETLIST)"
        }
        foreach lef $::env(JDE_LEFS) {
            read_lef $lef
        }
        read_verilog $::env(JDE_NETLIST)
        if {![info exists ::env(JDE_TOP)]} {
            error "clock_gating: FAIL JDE_TOP names no top module"
        }
        link_design $::env(JDE_TOP)
    } else {
        error "clock_gating: FAIL neither JDE_ODB nor JDE_NETLIST is set"
    }
}
set block [ord::get_db_block]

set spare_faults [spare_list_faults $block $spare_cells]
foreach fault $spare_faults {
    puts "clock_gating: FAIL listed spare cell $fault"
}
if {[dict size $spare_cells] && ![llength $spare_faults]} {
    puts "clock_gating: [dict size $spare_cells] listed cells are spares, inputs tied, outputs open"
}

# ------------------------------------------------------------------------------
# Net tracing
# ------------------------------------------------------------------------------

proc driver_of {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            lappend drivers $iterm
        }
    }
    if {[llength $drivers] > 1} {
        error "clock_gating: FAIL net [$net getName] has [llength $drivers] drivers"
    }
    return [lindex $drivers 0]
}

proc input_port_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [$bterm getName]
        }
    }
    return ""
}

# 1 or 0 for a net tied through buffers and inverters to a tie cell, else "".
proc constant_of {net} {
    for {set inverted 0} {$net ne "NULL"} {} {
        if {[input_port_of $net] ne ""} {
            return ""
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getInst] getMaster]
        set name [$master getName]
        if {[regexp {^TIEHI} $name]} {
            return [expr {1 ^ $inverted}]
        }
        if {[regexp {^TIELO} $name]} {
            return [expr {0 ^ $inverted}]
        }
        if {[regexp {^(BUF|HB)} $name]} {
            set net [[[$driver getInst] findITerm A] getNet]
        } elseif {[regexp {^(INV|CKINV)} $name]} {
            set inverted [expr {!$inverted}]
            set net [[[$driver getInst] findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# A gate can stop its clock unless its enable or test enable is tied high;
# scan_en is low in functional mode. An open enable is a fault, not a gate.
proc gate_can_stop {gate} {
    foreach pin {ENA SE} {
        set net [[$gate findITerm $pin] getNet]
        if {$net eq "NULL" || ([driver_of $net] eq "" && [input_port_of $net] eq "")} {
            error "clock_gating: FAIL clock gate [$gate getName] has pin $pin undriven"
        }
        if {[constant_of $net] eq "1"} {
            return 0
        }
    }
    return 1
}

# Root port and stopping gates of a clock net, through buffers, inverters
# and clock gates; memoized, since flops share their clock nets.
proc trace_clock {net} {
    global traced
    set name [$net getName]
    if {[info exists traced($name)]} {
        return $traced($name)
    }
    set port [input_port_of $net]
    if {$port ne ""} {
        set traced($name) [list $port {}]
        return $traced($name)
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
        error "clock_gating: FAIL clock net $name has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
        lassign [trace_clock [[$inst findITerm CLK] getNet]] root gates
        if {[gate_can_stop $inst]} {
            lappend gates [$inst getName]
        }
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        lassign [trace_clock [[$inst findITerm A] getNet]] root gates
    } else {
        error "clock_gating: FAIL clock net $name is driven by [$inst getName], a $master"
    }
    set traced($name) [list $root $gates]
    return $traced($name)
}

proc unit_of {name} {
    set parts [split [string map {\\ {}} $name] .]
    if {[llength $parts] < 2} {
        return top
    }
    if {[regexp {^g_} [lindex $parts 0]] && [llength $parts] > 2} {
        return [join [lrange $parts 0 1] .]
    }
    return [lindex $parts 0]
}

# ------------------------------------------------------------------------------
# Flops
# ------------------------------------------------------------------------------

set total 0
set gated 0
set latches 0
set spares 0
set ungated {}
set by_root {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DHL|DLL)} $master]} {
        incr latches
        continue
    }
    if {![regexp {^(DFF|SDF|ASYNC_DFF)} $master]} continue

    if {[dict exists $spare_cells [$inst getName]]} {
        incr spares
        continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        error "clock_gating: FAIL flop [$inst getName] has no clock net"
    }
    lassign [trace_clock [$clock getNet]] root gates
    if {$root ni $clock_ports} {
        error "clock_gating: FAIL flop [$inst getName] is clocked from port $root"
    }
    incr total
    dict incr by_root "$root total"
    if {[llength $gates]} {
        incr gated
        dict incr by_root "$root gated"
    } else {
        dict lappend ungated [unit_of [$inst getName]] [string map {\\ {}} [$inst getName]]
    }
}
if {$total == 0} {
    error "clock_gating: FAIL the design has no flops"
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

puts "clock_gating: flops by clock root"
foreach root $clock_ports {
    set count [expr {[dict exists $by_root "$root total"] ? [dict get $by_root "$root total"] : 0}]
    set stop  [expr {[dict exists $by_root "$root gated"] ? [dict get $by_root "$root gated"] : 0}]
    puts [format "  %-10s %7d flops %7d gated" $root $count $stop]
}
if {$spares} {
    puts "clock_gating: $spares listed spare flops are not counted"
}
if {$latches} {
    puts "clock_gating: $latches latches are not counted"
}

puts "clock_gating: ungated flops by unit"
foreach unit [lsort [dict keys $ungated]] {
    set names [lsort -dictionary [dict get $ungated $unit]]
    puts [format "  %-24s %6d" $unit [llength $names]]
    foreach name $names {
        puts "    $name"
    }
}

set share [expr {100.0 * $gated / $total}]
set verdict [expr {$share >= $minimum_share && ![llength $spare_faults] ? "PASS" : "FAIL"}]
puts [format "clock_gating: %s %d of %d flops gated, %.2f%% against at least %.0f%%%s" \
    $verdict $gated $total $share $minimum_share \
    [expr {[llength $spare_faults] ? ", and [llength $spare_faults] listed cells are no spares" : ""}]]
if {$verdict ne "PASS" && ![info exists ::keep_running]} {
    exit 1
}
