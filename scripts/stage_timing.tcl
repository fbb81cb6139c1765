# ==============================================================================
# stage_timing.tcl : setup and hold of a saved layout at one corner
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] load_corner.tcl]

puts [format "corner %s, wires %s" $corner $::wires]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 -format end
report_checks -path_delay max -digits 1 -fields {fanout capacitance slew}
report_checks -path_delay min -digits 1 -fields {fanout capacitance slew}
