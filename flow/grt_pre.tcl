# ==============================================================================
# grt_pre.tcl : global routing capacity by layer
# ==============================================================================

# The platform reserves a quarter of every layer. M2 and M3 keep a sixth for
# pin access; M4 and up carry no pins and keep nearly all their tracks. That
# clears the last edges over capacity, below the last lane's pattern bank,
# where the fit sequencer's nets pass west.
set_global_routing_layer_adjustment M2-M3 0.15
set_global_routing_layer_adjustment M4-M7 0.05

# The router writes a congestion report only where edges are over capacity,
# so the reports of an earlier run go first.
foreach report [glob -nocomplain $::env(REPORTS_DIR)/congestion*.rpt] {
    file delete $report
}
