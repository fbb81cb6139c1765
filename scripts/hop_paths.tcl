# ==============================================================================
# hop_paths.tcl : slack of the record hop and other named paths
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] load_corner.tcl]

puts [format "corner %s, wires %s" $corner $::wires]

# Worst setup slack (ps, the constraints' unit) and the two ends of one
# group of paths, or a failure when the group holds no path
proc worst_path {label from {to {}}} {
    set ends [expr {[llength $to] ? [list -to $to] : {}}]
    set paths [find_timing_paths -path_delay max -from $from {*}$ends -group_path_count 1]
    if {[llength $paths] == 0} {
        error "hop_paths: FAIL no path for $label"
    }
    set path [lindex $paths 0]
    puts [format "%-26s %8.1f ps  %s -> %s" $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Record hop from each lane's TIE unit to its two banks' logic
set lanes [llength [get_cells -quiet {g_lane[*].u_tie.rec_valid*}]]
if {$lanes == 0} {
    error "hop_paths: FAIL no lane's record register found"
}
for {set lane 0} {$lane < $lanes} {incr lane} {
    set tie   [get_cells "g_lane\\\[$lane\\\].u_tie.rec_*"]
    set banks [get_cells "g_lane\\\[$lane\\\].u_pattern_bank.* g_lane\\\[$lane\\\].u_hist_bank.*"]
    worst_path "lane $lane TIE to banks" $tie $banks
}

# Detector's lane samples into the filters of every lane
worst_path "detector to filters" [get_cells {u_detect.lane_*}] [get_cells {g_lane[*].u_interp.filter_*}]

# Interpolator into the TIE unit of its own lane
for {set lane 0} {$lane < $lanes} {incr lane} {
    lappend edges {*}[get_cells "g_lane\\\[$lane\\\].u_interp.edge_*"]
    lappend stages {*}[get_cells "g_lane\\\[$lane\\\].u_tie.stage1_*"]
}
worst_path "interpolator to TIE unit" $edges $stages

# Loop ring from the records of every lane into the reference phase
worst_path "loop ring" [get_cells {g_lane[*].u_tie.rec_*}] [get_cells {u_timing.phase_current*}]

# Bank update B2: registered read data and forwarded words into B3
worst_path "pattern bank B2" [get_cells {g_lane[*].u_pattern_bank.b2_* g_lane[*].u_pattern_bank.b3_word* \
    g_lane[*].u_pattern_bank.b4_word* g_lane[*].u_pattern_bank.b5_word*}] [get_cells {g_lane[*].u_pattern_bank.b3_*}]
worst_path "histogram bank B2" [get_cells {g_lane[*].u_hist_bank.b2_* g_lane[*].u_hist_bank.b3_word* \
    g_lane[*].u_hist_bank.b4_word* g_lane[*].u_hist_bank.b5_word*}] [get_cells {g_lane[*].u_hist_bank.b3_*}]

# Stream ready, with the port's input delay, to any end (clock gates too)
worst_path "m_axis_tready" [get_ports m_axis_tready]
