# ==============================================================================
# compare_timing.tcl : port slacks and clock latency of the view test top
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] libraries.tcl]

set platform $::env(FLOW_HOME)/platforms/asap7
set view     $::env(JDE_VIEW)
set corner   $::env(JDE_CORNER)
set macro    u_$::env(JDE_MACRO)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# The macro is read as its LEF and model, or as its routed netlist with the
# macro's parasitics joined to the top's nets.
foreach file [corner_libraries $corner] {
    read_liberty $file
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
if {$view eq "model"} {
    read_liberty $::env(JDE_LIBERTY)
    read_lef $::env(JDE_LEF)
} elseif {$view eq "flat"} {
    read_lef $platform/lef/fakeregfile_128x64.lef
    read_verilog $::env(JDE_NETLIST)
} else {
    error "compare_timing: JDE_VIEW is $view, not model or flat"
}
read_verilog $::env(JDE_TOP)
link_design $::env(JDE_MACRO)_top
set ideal_clock_ports $::env(JDE_IDEAL_CLOCK_PORTS)
read_sdc $::env(JDE_TOP_SDC)

# Only the top's own nets, which reach no pin of the macro, may lack
# parasitics.
if {$view eq "flat"} {
    read_spef $::env(JDE_SPEF)
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    puts $annotation
    if {![regexp {Found 0 partially unannotated} $annotation]} {
        error "compare_timing: nets are annotated in part"
    }
    set bare {}
    foreach name [lrange [split $annotation \n] 1 end] {
        set name [string trim $name]
        if {$name eq "" || [string match Found* $name]} continue
        set driver [get_pins -quiet $name]
        if {![llength $driver]} {
            set driver [get_ports -quiet $name]
        }
        if {![llength $driver]} {
            error "compare_timing: unparsed driver '$name' in the annotation report"
        }
        foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $driver]] {
            if {[string match $macro/* [get_full_name $pin]]} {
                lappend bare $name
                break
            }
        }
    }
    if {[llength $bare]} {
        error "compare_timing: nets into the macro lack parasitics: [lrange $bare 0 4]"
    }
}

# ------------------------------------------------------------------------------
# Port slacks
# ------------------------------------------------------------------------------

# Each data pin of the macro has one flop in the top. Its output pin (input
# interfaces) or data pin (output interfaces) carries the worst slack of the
# paths through the macro's pin.
set interfaces {
    sample     {smp_data[*] smp_valid}
    stream_in  {m_axis_tready}
    stream_out {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}
    ring_in    {ring_in_* ring_node_id[*]}
    ring_out   {ring_out_*}
}

set output [open $::env(JDE_OUTPUT) w]
set worst {}
dict for {interface patterns} $interfaces {
    set ports [get_ports $patterns]
    if {![llength $ports]} {
        error "compare_timing: no ports of $interface"
    }
    foreach port $ports {
        set name [get_full_name $port]
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
            set flop ${base}_reg_$bit
        } else {
            set flop ${name}_reg
        }
        set pin [get_pins $flop/[expr {[get_property $port direction] eq "input" ? "QN" : "D"}]]
        set setup [get_property $pin slack_max]
        set hold  [get_property $pin slack_min]
        puts $output [join [list slack $interface $name $setup $hold] \t]
        foreach {check slack} [list setup $setup hold $hold] {
            if {![string is double -strict $slack] || abs($slack) > 1e20} continue
            if {![dict exists $worst $interface $check] || $slack < [lindex [dict get $worst $interface $check] 0]} {
                dict set worst $interface $check [list $slack $pin]
            }
        }
    }
}

# Worst path of each interface, for the record
dict for {interface checks} $worst {
    dict for {check entry} $checks {
        puts "$corner $view $interface $check"
        report_checks -through [lindex $entry 1] -path_delay [expr {$check eq "setup" ? "max" : "min"}] \
            -digits 1 -fields {slew capacitance}
    }
}

# ------------------------------------------------------------------------------
# Clock latency
# ------------------------------------------------------------------------------

# The model gives the macro's clock trees without derate, so the latency is
# compared without it: the model's pin arrival and slew here, the library
# table in the comparison script, and every sink of the clock inside the
# macro in flat timing.
set_timing_derate -early 1.0
set_timing_derate -late  1.0
set_timing_derate -early 1.0 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.0 -cell_delay [get_lib_cells */fakeregfile_128x64]

foreach clock {clk_smp clk_ring} {
    if {$view eq "model"} {
        set pin [get_pins $macro/$clock]
        foreach property {arrival_min_rise arrival_max_rise slew_min_rise slew_max_rise} {
            puts $output [join [list clock $clock $property [get_property $pin $property]] \t]
        }
        continue
    }
    set sinks 0
    set earliest 1e30
    set latest -1e30
    set total 0.0
    foreach pin [all_registers -rise_clock [get_clocks $clock] -clock_pins] {
        if {![string match $macro/* [get_full_name $pin]]} continue
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        set earliest [expr {min($earliest, $early)}]
        set latest   [expr {max($latest, $late)}]
        set total    [expr {$total + ($early + $late) / 2.0}]
        incr sinks
    }
    if {!$sinks} {
        error "compare_timing: $clock reaches no register of the macro"
    }
    puts $output [join [list clock $clock sinks $sinks] \t]
    puts $output [join [list clock $clock arrival_min_rise $earliest] \t]
    puts $output [join [list clock $clock arrival_max_rise $latest] \t]
    puts $output [join [list clock $clock arrival_mean_rise [expr {$total / $sinks}]] \t]
}
close $output
