# ============================================================================
# lane_tree.tcl : lane clock-tree delay from the slow view
# ============================================================================
# The view's max_clock_tree_path is written without derates, so the late
# derate of the top's constraints is applied here, as flat timing applies it
# to the lane's own tree.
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
    set channel [open $lane_lib r]
    set text [read $channel]
    close $channel
    if {![regexp {timing_type\s*:\s*max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} \
              $text -> tree]} {
        error "lane_tree: no max_clock_tree_path in $lane_lib"
    }

    set channel [open $::env(FLOW_SDC) r]
    set text [read $channel]
    close $channel
    if {![regexp -line {^set_timing_derate\s+-late\s+([0-9.]+)\s*$} $text -> derate]} {
        error "lane_tree: no global late derate in $::env(FLOW_SDC)"
    }
    return [expr {$tree * $derate}]
}
