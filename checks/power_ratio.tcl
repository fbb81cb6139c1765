# ==============================================================================
# power_ratio.tcl : idle and quarter-load power against full load
# ==============================================================================

set limits       {idle 15.0 quarter 45.0}
set max_cycles   50000
set min_coverage 99.0
set max_unknown  1.0

proc fail {message} {
    puts "power_ratio: FAIL $message"
    exit 1
}

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

proc readable {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    return $path
}

# ------------------------------------------------------------------------------
# Design, constraints and parasitics
# ------------------------------------------------------------------------------

foreach liberty [need JDE_LIBS] {
    read_liberty [readable $liberty]
}

if {[info exists ::env(JDE_ODB)]} {
    read_db [readable $::env(JDE_ODB)]
} else {
    foreach lef [need JDE_LEFS] {
        read_lef [readable $lef]
    }
    read_verilog [readable [need JDE_NETLIST]]
    link_design [need JDE_TOP]
}

read_sdc [readable [need JDE_SDC]]

# A cell without Liberty would add nothing to the power, so it fails the run.
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [[$inst getMaster] getName] 1
}
foreach master [dict keys $masters] {
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $master] && ![llength [get_lib_cells -quiet */$master]]} {
        fail "cell $master has no Liberty view"
    }
}

if {[info exists ::env(JDE_SPEF)]} {
    read_spef [readable $::env(JDE_SPEF)]
    set parasitics "extracted, [file tail $::env(JDE_SPEF)]"
} elseif {[info exists ::env(JDE_ESTIMATE_RC)]} {
    source [readable $::env(JDE_ESTIMATE_RC)]
    estimate_parasitics -placement
    set parasitics "estimated from placement, not for sign-off"
} else {
    fail "neither JDE_SPEF nor JDE_ESTIMATE_RC is set"
}
puts "power_ratio: parasitics $parasitics"

set period [get_property [get_clocks clk_smp] period]
puts [format "power_ratio: clk_smp period %.3f ps" $period]
set pins   [get_pins -hierarchical *]
set scope  [need JDE_SCOPE]

# ------------------------------------------------------------------------------
# Activity files
# ------------------------------------------------------------------------------

proc picoseconds {value unit} {
    set scale [dict create s 1e12 ms 1e9 us 1e6 ns 1e3 ps 1.0 fs 1e-3]
    if {![dict exists $scale $unit]} {
        fail "unknown time unit '$unit'"
    }
    expr {$value * [dict get $scale $unit]}
}

# Length of a SAIF run from its header, of a VCD from its last time stamp
proc duration_ps {path} {
    set handle [open $path]
    set head [read $handle 65536]
    if {[string match *.saif $path]} {
        close $handle
        if {![regexp {\(TIMESCALE\s+(\d+)\s*(\w+)\)} $head -> step unit]
            || ![regexp {\(DURATION\s+([0-9.]+)\)} $head -> steps]} {
            fail "$path has no TIMESCALE or DURATION"
        }
    } else {
        if {![regexp {\$timescale\s+(\d+)\s*(\w+)\s+\$end} $head -> step unit]} {
            close $handle
            fail "$path has no \$timescale"
        }
        seek $handle [expr {max(0, [file size $path] - 1048576)}] start
        set tail [read $handle]
        close $handle
        set stamps [regexp -all -inline -line {^#(\d+)} $tail]
        if {![llength $stamps]} {
            fail "$path has no time stamp in its last megabyte"
        }
        set steps [lindex $stamps end]
    }
    expr {[picoseconds $step $unit] * $steps}
}

# Unknown values carry no power figure: SAIF keeps their time apart (TX, and
# TZ where given), and a VCD counts changes to and from them as transitions.
# Power runs therefore start from random two-state values. Share of unknown
# net time (SAIF) or of value changes with an unknown bit (VCD), in percent.
proc unknown_share {path} {
    set handle [open $path]
    set unknown 0.0
    set total 0.0
    if {[string match *.saif $path]} {
        while {[gets $handle line] >= 0} {
            # TZ is optional; floating time counts as unknown.
            if {[regexp {\(T0 (\d+)\)\s*\(T1 (\d+)\)\s*(?:\(TZ (\d+)\)\s*)?\(TX (\d+)\)} $line -> \
                    low high floating unknown_time]} {
                if {$floating eq ""} {
                    set floating 0
                }
                set total [expr {$total + $low + $high + $floating + $unknown_time}]
                set unknown [expr {$unknown + $floating + $unknown_time}]
            }
        }
    } else {
        while {[gets $handle line] >= 0 && ![string match {$enddefinitions*} $line]} {}
        while {[gets $handle line] >= 0} {
            set first [string index $line 0]
            if {$first in {0 1 x X z Z}} {
                set total [expr {$total + 1}]
                if {$first in {x X z Z}} {
                    set unknown [expr {$unknown + 1}]
                }
            } elseif {$first in {b B}} {
                set total [expr {$total + 1}]
                if {[regexp {^[bB]\S*[xXzZ]} $line]} {
                    set unknown [expr {$unknown + 1}]
                }
            }
        }
    }
    close $handle
    if {$total == 0} {
        fail "$path holds no signal values"
    }
    expr {100.0 * $unknown / $total}
}

proc annotated_share {} {
    sta::redirect_string_begin
    report_activity_annotation
    set text [sta::redirect_string_end]
    if {![regexp -line {^unannotated\s+(\d+)} $text -> missing]} {
        fail "cannot read the activity annotation report"
    }
    set total [llength $::pins]
    expr {100.0 * ($total - $missing) / $total}
}

# Standard-cell power is every group but macros and pads.
proc cell_power {} {
    sta::redirect_string_begin
    report_power -format json -digits 6
    set text [sta::redirect_string_end]
    set groups {}
    foreach {- group total} [regexp -all -inline {"(\w+)":\s*\{[^\}]*"total":\s*([-0-9.eE+]+)} $text] {
        dict set groups $group $total
    }
    foreach group {Sequential Combinational Clock Macro Pad Total} {
        if {![dict exists $groups $group]} {
            fail "the power report has no group $group"
        }
    }
    dict set groups Cells [expr {[dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad]}]
    return $groups
}

# Toggles of the level history store, one bit of each stored sample
proc store_toggles {} {
    set bits 0
    set never 0
    set density 0.0
    foreach inst [get_cells -quiet u_timing.history_word*] {
        if {![regexp {^u_timing\.history_word\[\d+\]\[\d+\]} [get_full_name $inst]]} {
            continue
        }
        set pins [get_pins -quiet -of_objects $inst -filter "direction == output"]
        if {[llength $pins] != 1} {
            fail "store flop [get_full_name $inst] has [llength $pins] outputs"
        }
        lassign [get_property $pins activity] pin_density duty origin
        if {$origin ni {saif vcd}} {
            fail "store flop [get_full_name $inst] has no activity from the file ($origin)"
        }
        incr bits
        set density [expr {$density + $pin_density}]
        if {$pin_density == 0.0} {
            incr never
        }
    }
    if {$bits != 512} {
        fail "found $bits bits of the level history store, not 512"
    }
    # The period is in picoseconds, the library's time unit, and the density
    # in transitions a second.
    list $bits [expr {$density * $::period * 1e-12 / $bits}] $never
}

# ------------------------------------------------------------------------------
# Power per phase
# ------------------------------------------------------------------------------

# Each workload names the phases of its three loads. Both pseudo-random
# pairs share the idle phase that follows them.
set workloads {
    pattern     {idle idle        quarter quarter             full full}
    random      {idle random_idle quarter random_quarter      full random_full}
    random_pam4 {idle random_idle quarter random_pam4_quarter full random_pam4_full}
}
set chosen [need JDE_WORKLOADS]
set phases {}
foreach workload $chosen {
    if {![dict exists $workloads $workload]} {
        fail "unknown workload $workload"
    }
    foreach phase [dict values [dict get $workloads $workload]] {
        if {$phase ni $phases} {
            lappend phases $phase
        }
    }
}

# Edge rate of each phase, from the activity run's stream records and the
# bench's figures (power_phases.py); a phase without a rate fails.
set rates {}
set handle [open [readable [need JDE_PHASE_RATES]]]
while {[gets $handle line] >= 0} {
    if {[regexp {^phase (\w+) \S+ \S+ (\d+) ([0-9.]+) ([0-9.]+) (bench|stream) ([0-9 ]+)$} $line -> \
            name cycles edges records source lanes]} {
        dict set rates $name [list $edges $records $source $lanes]
    } elseif {![regexp {^lanes \d+$} $line]} {
        close $handle
        fail "cannot read '$line' of $::env(JDE_PHASE_RATES)"
    }
}
close $handle

set power {}
foreach phase $phases {
    if {![dict exists $rates $phase]} {
        fail "no edge rate of phase $phase in $::env(JDE_PHASE_RATES)"
    }
    set path [readable [need JDE_ACTIVITY_[string toupper $phase]]]
    set cycles [expr {[duration_ps $path] / $period}]
    if {$cycles >= $max_cycles} {
        fail [format "%s activity runs %.0f cycles, not under %d" $phase $cycles $max_cycles]
    }

    set unknown [unknown_share $path]
    if {$unknown > $max_unknown} {
        fail [format "%s activity is %.1f%% unknown, over %.0f%%" $phase $unknown $max_unknown]
    }

    # Activities of the previous phase go first, so that no pin keeps them.
    unset_power_activity -input_ports [all_inputs] -pins $pins
    if {[string match *.saif $path]} {
        read_saif -scope $scope $path
    } else {
        read_vcd -scope $scope $path
    }
    set coverage [annotated_share]
    if {$coverage < $min_coverage} {
        fail [format "%s activity covers %.1f%% of the pins, under %.0f%%" $phase $coverage $min_coverage]
    }

    set groups [cell_power]
    dict set power $phase [dict get $groups Cells]
    puts [format "power_ratio: %-19s %8.3f mW cells (sequential %.3f, combinational %.3f, clock %.3f), macros %.3f mW" \
        $phase [expr {1e3 * [dict get $groups Cells]}] [expr {1e3 * [dict get $groups Sequential]}] \
        [expr {1e3 * [dict get $groups Combinational]}] [expr {1e3 * [dict get $groups Clock]}] \
        [expr {1e3 * [dict get $groups Macro]}]]
    puts [format "power_ratio: %-19s %s, %.0f cycles, %.1f%% of pins annotated, %.2f%% unknown" \
        "" [file tail $path] $cycles $coverage $unknown]
    lassign [dict get $rates $phase] edges records source lanes
    puts [format "power_ratio: %-19s %.3f edges a cycle (%s), %.3f records a cycle, by lane %s" \
        "" $edges [expr {$source eq "bench" ? "bench figure" : "stream records"}] $records $lanes]
    lassign [store_toggles] bits rate never
    puts [format "power_ratio: %-19s history store %d bits, %.4f toggles a bit and cycle, %d bits never toggle" \
        "" $bits $rate $never]
}

# ------------------------------------------------------------------------------
# Ratios
# ------------------------------------------------------------------------------

set verdict PASS
foreach workload $chosen {
    set full [dict get $power [dict get $workloads $workload full]]
    if {$full <= 0.0} {
        fail "full-load power of workload $workload is not positive"
    }
    foreach load {idle quarter} {
        set ratio [expr {100.0 * [dict get $power [dict get $workloads $workload $load]] / $full}]
        set limit [dict get $limits $load]
        set ok [expr {$ratio <= $limit}]
        if {!$ok} {
            set verdict FAIL
        }
        puts [format "power_ratio: %-11s %-7s / full %6.1f%% against at most %.0f%%%s" $workload $load $ratio \
            $limit [expr {$ok ? "" : ", missed"}]]
    }
}
puts "power_ratio: $verdict ratios of standard-cell power"
if {$verdict ne "PASS" && ![info exists ::keep_running]} {
    exit 1
}
