# ============================================================================
# gate_post.tcl : clock gates onto the register tree
# ============================================================================
# Each clock gate held back by gate_pre.tcl gets a buffer of its own on the
# register tree: at the root net (GATE_HOOK = root, the free registers
# behind a delay buffer) or at the tree net whose arrival suits the gate
# (GATE_HOOK = level). Sizes and flavours are chosen on a global route.
# GATE_NEXT_TCL follows.
set block [ord::get_db_block]
set_cmd_units -time ps

set channel [open $::env(RESULTS_DIR)/clock_gate_pins.txt r]
set held [split [string trim [read $channel]] \n]
close $channel

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Gated trees, each timed from its own gate's output
# ----------------------------------------------------------------------------
proc ::clock_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
        error "gate_post: no clock arrival at [get_full_name $pin]"
    }
    return $arrival
}

proc ::sink_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            # The tree builder's dummy loads drive nothing
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                lappend pins {*}[::sink_pins $out]
            }
        } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend pins [get_pins [$inst getName]/CLK]
        }
    }
    return $pins
}

proc ::mean_of {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [::clock_arrival $pin]}]
    }
    return [expr {$sum / [llength $pins]}]
}

set gated [dict create]
foreach name $held {
    if {$name eq ""} continue
    set gate [$block findInst $name]
    set pins [::sink_pins [[$gate findITerm GCLK] getNet]]
    if {![llength $pins]} {
        error "gate_post: $name clocks no register"
    }
    dict set gated $name [list $pins [::mean_of $pins]]
}
delete_clock [get_clocks gate_*]

# ----------------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------------
set port_net  [[$block findBTerm $::env(GATE_CLOCK_PORT)] getNet]
set free_pins [::sink_pins $port_net]
set master    [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

proc ::add_gate_buffer {block master gate source index} {
    lassign [$gate getLocation] x y
    set buffer [odb::dbInst_create $block $master clkbuf_gate_$index]
    set net    [odb::dbNet_create $block clknet_gate_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    [$gate findITerm CLK] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return clkbuf_gate_$index
}

set count 0
if {$::env(GATE_HOOK) eq "root"} {
    # ------------------------------------------------------------------------
    # Gate buffers on the root net, the free tree behind a delay buffer
    # ------------------------------------------------------------------------
    # The gate buffers share the wire from the clock pin and the root buffer
    # with the free registers. The gated trees are deeper, so the free
    # tree's children move behind a delay buffer beside the root.
    set root {}
    foreach iterm [$port_net getITerms] {
        if {![$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend root [$iterm getInst]
        }
    }
    if {[llength $root] != 1} {
        error "gate_post: the clock pin drives [llength $root] buffers, not one root"
    }
    set root_net [[$root findITerm Y] getNet]
    lassign [$root getLocation] rx ry

    set delay_buffer [odb::dbInst_create $block $master clkbuf_regs_delay]
    set delay_net [odb::dbNet_create $block clknet_regs_delay]
    $delay_net setSigType CLOCK
    foreach iterm [$root_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        $iterm disconnect
        $iterm connect $delay_net
    }
    [$delay_buffer findITerm A] connect $root_net
    [$delay_buffer findITerm Y] connect $delay_net
    $delay_buffer setLocation $rx $ry
    $delay_buffer setPlacementStatus PLACED

    dict for {name entry} $gated {
        lassign $entry pins subtree
        set buffer [::add_gate_buffer $block $master [$block findInst $name] $root_net $count]
        dict set gated $name [list $pins $subtree $buffer]
        incr count
    }
    puts [format "gate_post: %d gates and a delay buffer for %d free registers on %s" $count [llength $free_pins] [$root_net getName]]

    # A gate whose tree is too shallow to meet the free registers even from
    # the slowest buffer moves behind the delay buffer
    estimate_parasitics -placement
    set free_mean [::mean_of $free_pins]
    dict for {name entry} $gated {
        lassign $entry pins subtree buffer_name
        if {[::mean_of $pins] > $free_mean - 15.0} continue
        set input [[$block findInst $buffer_name] findITerm A]
        $input disconnect
        $input connect $delay_net
        puts [format "gate_post: %s behind the delay buffer, its tree %.1f ps" $name $subtree]
    }
} else {
    # ------------------------------------------------------------------------
    # Gate buffers on the nearest tree net of the right arrival
    # ------------------------------------------------------------------------
    set tree_nets {}
    set frontier [list $port_net]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {![string match BUF* [[$inst getMaster] getName]]} continue
                set out [[$inst findITerm Y] getNet]
                if {$out eq "NULL" || ![llength [::sink_pins $out]]} continue
                lappend tree_nets [list $out [::clock_arrival [get_pins [$inst getName]/Y]] {*}[$inst getLocation]]
                lappend next $out
            }
        }
        set frontier $next
    }
    set free_mean [::mean_of $free_pins]
    set dbu [$block getDbUnitsPerMicron]

    # The buffer and the gate take about 60 ps at SS ahead of the gated
    # tree, and a micron to the net's driver counts as 0.1 ps of error
    dict for {name entry} $gated {
        lassign $entry pins subtree
        set gate [$block findInst $name]
        lassign [$gate getLocation] gx gy
        set wanted [expr {$free_mean - $subtree - 60.0}]
        set best ""
        foreach candidate $tree_nets {
            lassign $candidate net arrival x y
            set cost [expr {abs($arrival - $wanted) + 0.1 * (abs($x - $gx) + abs($y - $gy)) / double($dbu)}]
            if {$best eq "" || $cost < $best_cost} {
                set best $candidate
                set best_cost $cost
            }
        }
        lassign $best net arrival
        set buffer [::add_gate_buffer $block $master $gate $net $count]
        dict set gated $name [list $pins $subtree $buffer]
        puts [format "gate_post: %s (tree %.1f ps) on %s at %.1f ps, for %.1f ps" $name $subtree [$net getName] $arrival $wanted]
        incr count
    }
    puts [format "gate_post: %d gates for %d free registers at %.1f ps" $count [llength $free_pins] $free_mean]
}

# ----------------------------------------------------------------------------
# Sizes and flavours, judged at global routing
# ----------------------------------------------------------------------------
# The placement estimate puts the free registers 15 ps nearer the gated
# ones than the routed lane has them, and the global route's estimate keeps
# their order. A swap keeps each net's route, so the parasitics are
# estimated again from the same route for every choice. All gates take
# each choice at once, since each gate's buffer moves its own registers.
# The tree stage's session lacks the routing layers that the platform's
# global-route settings read
lassign $::env(GATE_ROUTING_LAYERS) ::env(MIN_ROUTING_LAYER) ::env(MAX_ROUTING_LAYER) ::env(MIN_CLK_ROUTING_LAYER)
source $::env(FASTROUTE_TCL)

set buffer_choices {}
foreach size {BUFx2 BUFx4 BUFx6f BUFx12 BUFx24} {
    foreach flavour {R L SL} {
        lappend buffer_choices ${size}_ASAP7_75t_$flavour
    }
}
set gate_choices {}
foreach size {ICGx1 ICGx2 ICGx3 ICGx4} {
    foreach flavour {R L SL} {
        lappend gate_choices ${size}_ASAP7_75t_$flavour
    }
}

# Each cell's choice that brings its pins' mean nearest the target
proc ::sweep {cells choices groups target} {
    set results [dict create]
    foreach choice $choices {
        foreach cell $cells {
            replace_cell [get_cells $cell] [lindex [get_lib_cells */$choice] 0]
        }
        estimate_parasitics -global_routing
        foreach cell $cells {
            dict set results $cell $choice [::mean_of [dict get $groups $cell]]
        }
    }
    foreach cell $cells {
        set best ""
        dict for {choice mean} [dict get $results $cell] {
            if {$best eq "" || abs($mean - $target) < $best_error} {
                set best $choice
                set best_error [expr {abs($mean - $target)}]
            }
        }
        replace_cell [get_cells $cell] [lindex [get_lib_cells */$best] 0]
    }
    estimate_parasitics -global_routing
}

proc ::report_groups {label gated free_pins} {
    set free_mean [::mean_of $free_pins]
    set worst 0.0
    set late {}
    dict for {name entry} $gated {
        set error [expr {[::mean_of [lindex $entry 0]] - $free_mean}]
        if {abs($error) > $worst} {
            set worst [expr {abs($error)}]
        }
        if {abs($error) > 4.0} {
            lappend late $name
        }
    }
    puts [format "gate_post: %s, free registers at %.1f ps, worst gate %.1f ps off" $label $free_mean $worst]
    dict for {name entry} $gated {
        puts [format "gate_post:   %-48s %+6.1f ps" $name [expr {[::mean_of [lindex $entry 0]] - $free_mean}]]
    }
    return $late
}

global_route -allow_congestion
estimate_parasitics -global_routing
::report_groups "placed choices" $gated $free_pins

set buffers [dict create]
set gates   [dict create]
set gated_pins {}
dict for {name entry} $gated {
    lassign $entry pins subtree buffer_name
    dict set buffers $buffer_name $pins
    dict set gates $name $pins
    lappend gated_pins {*}$pins
}
if {$::env(GATE_HOOK) eq "root"} {
    ::sweep clkbuf_regs_delay $buffer_choices [dict create clkbuf_regs_delay $free_pins] [::mean_of $gated_pins]
}
::sweep [dict keys $buffers] $buffer_choices $buffers [::mean_of $free_pins]
set late [::report_groups "buffers chosen" $gated $free_pins]

# A gate still more than 4 ps off steps its own size and flavour
if {[llength $late]} {
    set late_gates   [dict create]
    set late_buffers [dict create]
    foreach name $late {
        lassign [dict get $gated $name] pins subtree buffer_name
        dict set late_gates $name $pins
        dict set late_buffers $buffer_name $pins
    }
    ::sweep $late $gate_choices $late_gates [::mean_of $free_pins]
    ::sweep [dict keys $late_buffers] $buffer_choices $late_buffers [::mean_of $free_pins]
    ::report_groups "gates chosen" $gated $free_pins
}
set chosen [concat [dict keys $buffers] [dict keys $gates]]
if {$::env(GATE_HOOK) eq "root"} {
    lappend chosen clkbuf_regs_delay
}
foreach cell $chosen {
    puts "gate_post: $cell [get_name [get_lib_cells -of_objects [get_cells $cell]]]"
}

# A fresh route, as the flow's own will be
global_route -allow_congestion
estimate_parasitics -global_routing
::report_groups "routed again" $gated $free_pins

source $::env(GATE_NEXT_TCL)
