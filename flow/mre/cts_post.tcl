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
# Leaves wider than the cluster diameter
# ----------------------------------------------------------------------------
# The tree builder left leaves of 16 registers up to 67 um tall, such as the
# sparse registers at the lane mouths, and their clock slew broke the limit.
# Such a leaf is cut at its widest gaps between sinks until each part fits
# the diameter. Every part but the first gets a copy of the leaf buffer,
# driven from the same net, so that the tree keeps its depth.
if {![regexp {\-sink_clustering_max_diameter\s+([0-9.]+)} $::env(CTS_ARGS) -> diameter_um]} {
    error "cts_post: no -sink_clustering_max_diameter in CTS_ARGS"
}
set dbu      [$block getDbUnitsPerMicron]
set diameter [expr {round($diameter_um * $dbu)}]

proc ::mre_split_sinks {sinks diameter} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {max($width, $height) <= $diameter || [llength $sinks] < 2} {
        return [list $sinks]
    }
    set axis   [expr {$height > $width ? 2 : 1}]
    set sorted [lsort -integer -index $axis $sinks]
    set cut 1
    set widest -1
    for {set index 1} {$index < [llength $sorted]} {incr index} {
        set step [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
        if {$step > $widest} {
            set widest $step
            set cut $index
        }
    }
    return [concat [::mre_split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $diameter] \
                   [::mre_split_sinks [lrange $sorted $cut end] $diameter]]
}

set split_leaves 0
set split_buffers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver $inst
            continue
        }
        if {![regexp {^(SDFH|DFF|ICG)} [[$inst getMaster] getName]]} {
            set sinks {}
            break
        }
        lassign [$inst getLocation] x y
        lappend sinks [list $iterm $x $y]
    }
    if {$driver eq "" || [llength $sinks] < 2 || ![string match BUF* [[$driver getMaster] getName]]} continue
    set groups [::mre_split_sinks $sinks $diameter]
    if {[llength $groups] < 2} continue

    set parent [[$driver findITerm A] getNet]
    set part 0
    foreach group $groups {
        if {$part == 0} {
            set buffer $driver
        } else {
            set buffer [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_part$part"]
            set leaf   [odb::dbNet_create $block "[$net getName]_part$part"]
            $leaf setSigType CLOCK
            [$buffer findITerm A] connect $parent
            [$buffer findITerm Y] connect $leaf
            foreach sink $group {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $leaf
            }
            incr split_buffers
        }
        set x [expr {round([::tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
        set y [expr {round([::tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr part
    }
    incr split_leaves
    puts [format "cts_post: %s cut into %d parts" [$net getName] [llength $groups]]
}
puts "cts_post: $split_leaves leaves cut, $split_buffers leaf buffers added"
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Lane clock-tree delay from the slow view
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] lane_tree.tcl]
set lane_tree [::mre_lane_tree]

# ----------------------------------------------------------------------------
# Mean arrival at the top registers at the lane boundary
# ----------------------------------------------------------------------------
# Those that exchange data with the lanes. On T6 they were clocked 33 ps
# after the mean of all core registers.
proc ::mre_boundary_register_arrival {} {
    set lanes [get_cells -filter "ref_name == mre_lane" *]
    set partners [concat \
        [get_fanin -to [get_pins -of_objects $lanes -filter "direction == input"] -startpoints_only -only_cells] \
        [get_fanout -from [get_pins -of_objects $lanes -filter "direction == output"] -endpoints_only -only_cells]]
    set sum   0.0
    set count 0
    foreach cell [lsort -unique $partners] {
        if {![string match SDFH* [get_property $cell ref_name]]} continue
        set arrival [get_property [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] arrival_max_rise]
        if {$arrival eq ""} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    if {$count == 0} {
        error "cts_post: no top register at the lane boundary has a clock arrival"
    }
    return [expr {$sum / $count}]
}

# ----------------------------------------------------------------------------
# Buffer chains in front of the lane clock pins
# ----------------------------------------------------------------------------
set core_arrival [::mre_boundary_register_arrival]
puts [format "cts_post: boundary registers at %.1f ps, lane clock tree %.1f ps" $core_arrival $lane_tree]

# The chain is built in SLVT, the fastest flavour, so that it takes more
# buffers for its delay and the routed balance can step each of them two
# flavours slower. On T7, built in LVT, routing left all four lanes 18 to
# 50 ps early, and chains of one or two buffers had too little range.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set count 0
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mre_lane"} {
        lappend lanes [$inst getName]
    }
}
source [file join [file dirname [info script]] lane_chain.tcl]

foreach lane [lsort $lanes] {
    set iterm [[$block findInst $lane] findITerm clk]
    set origin  [::net_source_xy [$iterm getNet]]
    set arrival [get_property [get_pins $lane/clk] arrival_max_rise]
    set step 0.0
    while {$core_arrival - ($arrival + $lane_tree) > $step / 2} {
        ::chain_add $block $iterm $buffer_master
        incr count

        estimate_parasitics -placement
        set previous $arrival
        set arrival [get_property [get_pins $lane/clk] arrival_max_rise]
        # The first buffer can speed the pin up, since it takes the long
        # wire's load off the tree. The next ones delay it.
        set step [expr {max($arrival - $previous, 0.0)}]
        if {[llength [::chain_length $iterm]] > 12} {
            error "cts_post: twelve buffers in front of $lane/clk left it early"
        }
    }
    puts [format "cts_post: %s clock pin at %.1f ps, registers at %.1f ps, chain of %d from (%.1f, %.1f) um" \
        $lane $arrival [expr {$arrival + $lane_tree}] [llength [::chain_length $iterm]] \
        [expr {[lindex $origin 0] / double($dbu)}] [expr {[lindex $origin 1] / double($dbu)}]]
}
puts "cts_post: $count lane clock buffers"

# ----------------------------------------------------------------------------
# Memories, port budgets and repair
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] ../common/cts_post.tcl]
