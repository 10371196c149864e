# ============================================================================
# cts_post.tcl : memory clocks, port budgets and repair after the tree
# ============================================================================
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Memory clock pins onto the register tree
# ----------------------------------------------------------------------------
# A memory clock pin loads as much as a whole leaf of registers, so each
# memory gets a leaf buffer of its own. It is driven from the net above the
# leaf that clocks the nearest ungated register, at the same tree level.
set channel [open $::env(RESULTS_DIR)/memory_clock_pins.txt r]
set held [split [string trim [read $channel]] \n]
close $channel

# Whether a clock net is reached from the root through buffers alone
proc ::ungated_clock {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return [expr {[llength [$net getBTerms]] > 0}]
        }
        if {![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

set leaves {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set driver ""
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![::ungated_clock [[$driver findITerm Y] getNet]]} continue
    lassign [$inst getLocation] x y
    lappend leaves [list $driver $x $y]
}

set memories [dict create]
foreach entry $held {
    if {$entry eq ""} continue
    lassign $entry inst_name pin_name
    dict lappend memories $inst_name $pin_name
}

# A memory leaf buffer draws the most current of any cell near the macro
# edges, where the rails of short rows reach a strap only at one end. It is
# put across the nearest M5 supply pair that lies over rows, so that its
# rails meet the via stacks at the buffer.
proc ::strap_centres {block net_name} {
    set centres {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
            lappend centres [list [expr {([$wire xMin] + [$wire xMax]) / 2}] [$wire yMin] [$wire yMax]]
        }
    }
    return $centres
}
set ground_straps [::strap_centres $block VSS]
set power_straps  [::strap_centres $block VDD]
set rows [lmap row [$block getRows] {$row getBBox}]

proc ::under_straps {x y width} {
    upvar 1 ground_straps ground_straps power_straps power_straps rows rows
    set best ""
    foreach strap $ground_straps {
        lassign $strap centre bottom top
        if {$y < $bottom || $y > $top} continue
        set partner ""
        foreach other $power_straps {
            lassign $other other_centre other_bottom other_top
            if {$y < $other_bottom || $y > $other_top} continue
            if {$partner eq "" || abs($other_centre - $centre) < abs($partner - $centre)} {
                set partner $other_centre
            }
        }
        if {$partner eq ""} continue
        set left [expr {($centre + $partner) / 2 - $width / 2}]
        set clear 0
        foreach box $rows {
            if {$left >= [$box xMin] && $left + $width <= [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                set clear 1
            }
        }
        if {$clear && ($best eq "" || abs($left + $width / 2 - $x) < abs($best + $width / 2 - $x))} {
            set best $left
        }
    }
    return $best
}

set count 0
dict for {inst_name pin_names} $memories {
    set memory [$block findInst $inst_name]
    lassign [[$memory findITerm [lindex $pin_names 0]] getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf driver rx ry
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    set parent [[$best findITerm A] getNet]

    set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_memory_$count]
    set net    [odb::dbNet_create $block clknet_memory_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach pin_name $pin_names {
        [$memory findITerm $pin_name] connect $net
    }
    set left [::under_straps [expr {int($x)}] [expr {int($y)}] [[$best getMaster] getWidth]]
    if {$left eq ""} {
        error "cts_post: no supply strap pair over rows near $inst_name"
    }
    $buffer setLocation $left [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    puts [format "cts_post: clkbuf_memory_%d for %s at x %.3f, pin at x %.3f" $count $inst_name \
        [expr {double($left) / [$block getDbUnitsPerMicron]}] [expr {double($x) / [$block getDbUnitsPerMicron]}]]
    incr count
}
puts "cts_post: $count memory leaf buffers on the register tree"

# ----------------------------------------------------------------------------
# Port budgets against the built tree, then repair
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The platform bars the HB delay cells with every *xp* cell. Hold repair
# takes them, since one delay cell replaces several buffers.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7*]

repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
