# ============================================================================
# balance.tcl : lane clock pins balanced on the routed top
# ============================================================================
# The lane clock pins were balanced at the tree on placement estimates.
# Routed and extracted, the lanes' registers came out 17 to 32 ps ahead of
# the top registers that they exchange data with, which broke flat hold.
# The buffers in front of each lane clock pin change flavour here, one at a
# time, until the lane's registers (pin arrival plus the view's clock-tree
# delay) meet those top registers at the slow corner. A flavour swap keeps
# the footprint, so the wires stand. The swaps go to 6_balance_swaps.tcl,
# which eco.tcl applies before its own repair.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_balance.spef
foreach corner [sta::scenes] {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_balance.spef
}
set_case_analysis 0 [get_ports test_mode]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Lane clock-tree delay from the slow view
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] lane_tree.tcl]
set lane_tree [::mre_lane_tree]

# ----------------------------------------------------------------------------
# Top registers that exchange data with the lanes
# ----------------------------------------------------------------------------
set lanes [lsort [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "mre_lane" ? [$inst getName] : [continue]}
}]]
set lane_inputs  [get_pins -of_objects [get_cells $lanes] -filter "direction == input"]
set lane_outputs [get_pins -of_objects [get_cells $lanes] -filter "direction == output"]
set partners [concat \
    [get_fanin -to $lane_inputs -startpoints_only -only_cells] \
    [get_fanout -from $lane_outputs -endpoints_only -only_cells]]

set sum 0.0
set count 0
foreach cell [lsort -unique $partners] {
    if {![string match SDFH* [get_property $cell ref_name]]} continue
    set arrival [get_property [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] arrival_max_rise]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
}
if {$count == 0} {
    error "balance: no top register exchanges data with a lane"
}
set target [expr {$sum / $count}]
puts [format "balance: %d top registers at the lane boundary, clocked at %.1f ps, lane clock tree %.1f ps" \
    $count $target $lane_tree]

# ----------------------------------------------------------------------------
# Flavour steps on each lane's buffer chain
# ----------------------------------------------------------------------------
proc ::chain_buffers {iterm} {
    set buffers {}
    while 1 {
        set driver ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "" || ![string match clkbuf_lane_* [$driver getName]]} break
        lappend buffers $driver
        set iterm [$driver findITerm A]
    }
    return $buffers
}

proc ::flavour_step {master step} {
    set order {_R _L _SL}
    foreach flavour $order {
        if {[string match *75t$flavour $master]} {
            set index [expr {[lsearch $order $flavour] + $step}]
            if {$index < 0 || $index >= [llength $order]} { return "" }
            return [string range $master 0 end-[string length $flavour]][lindex $order $index]
        }
    }
    return ""
}

set original [dict create]
foreach inst [$block getInsts] {
    dict set original [$inst getName] [[$inst getMaster] getName]
}

foreach lane $lanes {
    set pin     [get_pins $lane/clk]
    set arrival [expr {[get_property $pin arrival_max_rise] + $lane_tree}]
    set buffers [::chain_buffers [[$block findInst $lane] findITerm clk]]
    set start   $arrival
    set swaps   0

    # A lane early by more than half a step gets slower buffers, and one late
    # by more than half a step faster ones.
    set changed 1
    while {$changed} {
        set changed 0
        set error [expr {$target - $arrival}]
        set step [expr {$error > 0 ? -1 : 1}]
        foreach buffer $buffers {
            set master [[$buffer getMaster] getName]
            set other  [::flavour_step $master $step]
            if {$other eq ""} continue
            replace_cell [$buffer getName] $other
            set now [expr {[get_property $pin arrival_max_rise] + $lane_tree}]
            if {abs($target - $now) < abs($error)} {
                set arrival $now
                set changed 1
                incr swaps
            } else {
                replace_cell [$buffer getName] $master
            }
            break
        }
    }
    puts [format "balance: %s registers %.1f ps before, %.1f ps after, %d swaps on %d buffers" \
        $lane $start $arrival $swaps [llength $buffers]]
}

# ----------------------------------------------------------------------------
# Swaps for the repair stage
# ----------------------------------------------------------------------------
set channel [open $::env(RESULTS_DIR)/6_balance_swaps.tcl w]
puts $channel "# Written by flow/mre/balance.tcl: flavour swaps of the lane clock buffers"
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict get $original [$inst getName]] ne $master} {
        puts $channel [list replace_cell [$inst getName] $master]
    }
}
close $channel
