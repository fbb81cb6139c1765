# ==============================================================================
# cts_post.tcl : constraints against the built tree, then repair
# ==============================================================================

# Port budgets count from the tree's mean arrival, so the constraints are read
# again now that the tree exists.
set ::clock_tree_built 1
source $::env(JDE_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
