# ============================================================================
# cts_post.tcl : lane clock delay, then the common post-tree steps
# ============================================================================
# The tree builder balances the lanes' clock pins against the insertion
# delay of their views only coarsely: the lanes' registers were clocked
# 80 to 120 ps ahead of the top's at SS. Each lane's clock pin gets a chain
# of clock buffers in front of it until the lane's mean register arrival
# (pin arrival plus the view's clock-tree delay) meets the top's.
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(FLOW_SDC)

# The flow constraints leave test_mode free so that placement's repair
# buffers its net. Its bypass paths through the reset synchronisers are no
# functional paths, so from the tree on it is held at 0 as in sign-off.
set_case_analysis 0 [get_ports test_mode]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Lane clock-tree delay from the slow view
# ----------------------------------------------------------------------------
set lane_lib ""
foreach library $::env(SLOW_LIB_FILES) {
    if {[string match *mre_lane_slow.lib $library]} {
        set lane_lib $library
    }
}
if {$lane_lib eq ""} {
    error "cts_post: no slow lane view in SLOW_LIB_FILES"
}
set channel [open $lane_lib r]
set text [read $channel]
close $channel
if {![regexp {timing_type\s*:\s*max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} \
          $text -> lane_tree]} {
    error "cts_post: no max_clock_tree_path in $lane_lib"
}

# ----------------------------------------------------------------------------
# Mean arrival at the top's core registers
# ----------------------------------------------------------------------------
proc ::mre_core_register_arrival {} {
    set sum   0.0
    set count 0
    foreach pin [get_pins -hierarchical */CLK] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {![string match SDFH* $cell]} continue
        if {[lsearch -exact [get_name [get_property $pin clocks]] clk] < 0} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    if {$count == 0} {
        error "cts_post: no core register has a clock arrival"
    }
    return [expr {$sum / $count}]
}

# ----------------------------------------------------------------------------
# Buffer chains in front of the lane clock pins
# ----------------------------------------------------------------------------
set core_arrival [::mre_core_register_arrival]
puts [format "cts_post: core registers at %.1f ps, lane clock tree %.1f ps" $core_arrival $lane_tree]

set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set count 0
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mre_lane"} {
        lappend lanes [$inst getName]
    }
}
foreach lane [lsort $lanes] {
    set iterm [[$block findInst $lane] findITerm clk]
    lassign [$iterm getAvgXY] found x y
    set arrival [get_property [get_pins $lane/clk] arrival_max_rise]
    set step 0.0
    while {$core_arrival - ($arrival + $lane_tree) > $step / 2} {
        set source [$iterm getNet]
        set buffer [odb::dbInst_create $block $buffer_master clkbuf_lane_$count]
        set net    [odb::dbNet_create $block clknet_lane_$count]
        $net setSigType CLOCK
        $iterm disconnect
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        incr count

        estimate_parasitics -placement
        set previous $arrival
        set arrival [get_property [get_pins $lane/clk] arrival_max_rise]
        set step [expr {$arrival - $previous}]
        if {$step <= 0} {
            error "cts_post: a buffer in front of $lane/clk did not delay it"
        }
    }
    puts [format "cts_post: %s clock pin at %.1f ps, registers at %.1f ps" $lane $arrival [expr {$arrival + $lane_tree}]]
}
puts "cts_post: $count lane clock buffers"

# ----------------------------------------------------------------------------
# Memories, port budgets and repair
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] ../common/cts_post.tcl]
