# ==============================================================================
# place_repair.tcl : setup repair on the placed design, before the tree
# ==============================================================================

# Synthesis timed its paths by an estimate of the wires. With the placed wires
# known, setup is repaired here, so that the tree starts from a design that
# meets its clock. Hold waits for the tree. The flow's detailed placement
# step sets no cell bars of its own, so they are set here.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Spare cells
source [file join [file dirname [file dirname [file normalize [info script]]]] scripts spare_list.tcl]
set spares [spare_list_verify [ord::get_db_block] $::env(RESULTS_DIR)/spare_cells.txt place_repair]
puts "place_repair: [dict size $spares] listed spare cells in place"
