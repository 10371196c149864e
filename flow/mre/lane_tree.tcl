# ============================================================================
# lane_tree.tcl : lane clock-tree delay from the slow view's session
# ============================================================================
# The lane's abstract writes the mean clock arrival at its registers at SS,
# without derates (mre_lane_tree.txt beside the slow view). The late derate
# of the top's constraints is applied here, as flat timing applies it to
# the lane's own tree. The view's max_clock_tree_path is not used: it is
# the lane's latest register, and the top balances the mean.
proc ::mre_lane_tree {} {
    set lane_lib ""
    foreach library $::env(SLOW_LIB_FILES) {
        if {[string match *mre_lane_slow.lib $library]} {
            set lane_lib $library
        }
    }
    if {$lane_lib eq ""} {
        error "lane_tree: no slow lane view in SLOW_LIB_FILES"
    }
    set tree_file [file join [file dirname $lane_lib] mre_lane_tree.txt]
    set channel [open $tree_file r]
    set text [read $channel]
    close $channel
    if {![regexp {^mean_register_clock_arrival_ps ([0-9.]+) registers [0-9]+\s*$} $text -> tree]} {
        error "lane_tree: unread $tree_file"
    }

    set channel [open $::env(FLOW_SDC) r]
    set text [read $channel]
    close $channel
    if {![regexp -line {^set_timing_derate\s+-late\s+([0-9.]+)\s*$} $text -> derate]} {
        error "lane_tree: no global late derate in $::env(FLOW_SDC)"
    }
    return [expr {$tree * $derate}]
}
