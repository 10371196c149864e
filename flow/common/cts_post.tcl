# ============================================================================
# cts_post.tcl : memory clocks, port budgets and repair after the tree
# ============================================================================
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Memory clock pins onto the register tree
# ----------------------------------------------------------------------------
# Each pin joins the leaf net of the nearest register that no clock gate
# drives, so that it sees the registers' own insertion delay.
set channel [open $::env(RESULTS_DIR)/memory_clock_pins.txt r]
set held [split [string trim [read $channel]] \n]
close $channel

set registers {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set gated 0
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set gated 1
        }
    }
    if {!$gated} {
        lappend registers $inst
    }
}
foreach entry $held {
    if {$entry eq ""} continue
    lassign $entry inst_name pin_name root_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach register $registers {
        lassign [$register getLocation] rx ry
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $register
            set best_distance $distance
        }
    }
    $iterm connect [[$best findITerm CLK] getNet]
}
puts "cts_post: [llength $held] memory clock pins on the register tree"

# ----------------------------------------------------------------------------
# Port budgets against the built tree, then repair
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
