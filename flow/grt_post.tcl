# ==============================================================================
# grt_post.tcl : no overflow left for detailed routing
# ==============================================================================

# Repair reroutes its nets incrementally, and that may leave edges over their
# capacity without an error. The router writes a congestion report only for
# such edges, and this stage's are the only ones left (grt_pre.tcl), so any
# report after the last reroute fails the stage.
set report $::env(REPORTS_DIR)/congestion_post_recover_power.rpt
set overflow 0
if {[file exists $report]} {
    set channel [open $report]
    set overflow [expr {max(1, [regexp -all {violation type:} [read $channel]])}]
    close $channel
}
if {$overflow} {
    error "grt_post: $overflow gcell edges are over capacity after repair ($report)"
}
puts "grt_post: no gcell edge over capacity"
