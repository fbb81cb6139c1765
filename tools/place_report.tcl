# ==============================================================================
# place_report.tcl : placement reports, with laypnr's path breakdown
# ==============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow place_report.tcl]

# Logic, buffer and wire delay and detour of each failing register
report_failing_paths -format tsv -max_count 400 -file ${prefix}_failing.tsv
