# ============================================================================
# balance_flat.tcl : lane clock pins balanced in flat timing
# ============================================================================
# The lanes' registers are clocked through a chain of buffers in front of
# each lane clock pin, set at the tree on placement estimates. Here each
# chain changes flavour, one buffer at a time, until the lane's registers
# meet the top registers that exchange data with the lanes, in late arrival
# at SS. A flavour swap keeps the footprint, so the wires stand. The swaps
# go to BALANCE_SWAPS, which the repair session applies first. With
# BALANCE_OFFSETS set, the session only writes each lane's offset there,
# for the balance at global routing.
set root [file normalize [file join [file dirname [info script]] ../..]]
source [file join $root scripts/kit.tcl]

foreach library [concat [kit_libraries slow] $root/build/memset/lib/fakeram_256x64.lib \
                     $root/build/memset/lib/fakeregfile_128x64.lib] {
    read_liberty $library
}
read_verilog $::env(BALANCE_TOP_NETLIST)
read_verilog $::env(BALANCE_LANE_NETLIST)
link_design mre

set lanes [lsort [lmap cell [get_cells -filter "ref_name == mre_lane" *] {get_full_name $cell}]]
if {[llength $lanes] != 4} {
    error "balance: [llength $lanes] lanes in $::env(BALANCE_TOP_NETLIST)"
}
read_spef $::env(BALANCE_TOP_SPEF)
foreach lane $lanes {
    read_spef -path $lane $::env(BALANCE_LANE_SPEF)
}
set ::clock_tree_built 1
read_sdc $root/constraints/mre.func.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Register arrivals
# ----------------------------------------------------------------------------
proc ::mean_arrival {cells} {
    set sum 0.0
    set count 0
    foreach cell $cells {
        set arrival [get_property [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] arrival_max_rise]
        if {$arrival eq ""} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    if {$count == 0} {
        error "balance: no clock arrival at [llength $cells] registers"
    }
    return [expr {$sum / $count}]
}

set registers [dict create]
foreach cell [get_cells -hierarchical -filter "ref_name =~ SDFH*" *] {
    set owner top
    regexp {^(u_lane\d)/} [get_full_name $cell] -> owner
    dict lappend registers $owner $cell
}

# Top registers that exchange data with the lanes
set boundary_in  {}
set boundary_out {}
foreach lane $lanes {
    foreach pin [get_pins $lane/*] {
        switch [get_property $pin direction] {
            input  { lappend boundary_in $pin }
            output { lappend boundary_out $pin }
        }
    }
}
set partners {}
foreach cell [concat [get_fanin -to $boundary_in -startpoints_only -only_cells] \
                     [get_fanout -from $boundary_out -endpoints_only -only_cells]] {
    set name [get_full_name $cell]
    if {[string match u_lane* $name] || ![string match SDFH* [get_property $cell ref_name]]} continue
    dict set partners $name $cell
}
set target [::mean_arrival [dict values $partners]]
puts [format "balance: %d top registers at the lane boundary, clocked at %.1f ps" [dict size $partners] $target]

# ----------------------------------------------------------------------------
# At global routing: each lane's offset alone
# ----------------------------------------------------------------------------
# grt_balance.tcl reads the offsets and changes the chains' lengths, before
# the detailed route. The offset is the boundary registers' arrival less
# the lane registers' mean; a positive one means the lane is early.
if {[info exists ::env(BALANCE_OFFSETS)]} {
    set channel [open $::env(BALANCE_OFFSETS) w]
    puts $channel "# Written by flow/mre/balance_flat.tcl: target less the lane registers' mean arrival, ps"
    foreach lane $lanes {
        set mean [::mean_arrival [dict get $registers [string map {/ {}} $lane]]]
        puts $channel [format "%s %.2f" $lane [expr {$target - $mean}]]
        puts [format "balance: %s registers at %.1f ps, offset %+.1f ps" $lane $mean [expr {$target - $mean}]]
    }
    close $channel
    exit 0
}

# ----------------------------------------------------------------------------
# Flavour steps on each lane's buffer chain
# ----------------------------------------------------------------------------
proc ::flavour_step {cell step} {
    set name [get_property $cell ref_name]
    set order {_R _L _SL}
    foreach flavour $order {
        if {[string match *75t$flavour $name]} {
            set index [expr {[lsearch $order $flavour] + $step}]
            if {$index < 0 || $index >= [llength $order]} { return "" }
            set other [get_lib_cells -quiet */[string range $name 0 end-[string length $flavour]][lindex $order $index]]
            return [lindex $other 0]
        }
    }
    return ""
}

set swaps {}
foreach lane $lanes {
    set buffers [lsort [lmap cell [get_cells -quiet clkbuf_lane_*] {
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        expr {[llength [get_pins -quiet -of_objects $net -filter "full_name =~ $lane/*"]] ? $cell : [continue]}
    }]]
    # The chain: from the buffer at the lane pin back towards the tree
    set chain {}
    set cell [lindex $buffers 0]
    while {$cell ne ""} {
        lappend chain $cell
        set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "lib_pin_name == A"]] \
                        -filter "direction == output"]
        set cell ""
        if {[llength $driver]} {
            set upstream [get_cells -of_objects $driver]
            if {[string match clkbuf_lane_* [get_full_name $upstream]]} {
                set cell $upstream
            }
        }
    }

    set lane_registers [dict get $registers [string map {/ {}} $lane]]
    set start [::mean_arrival $lane_registers]
    set arrival $start
    set changed 1
    while {$changed} {
        set changed 0
        set error [expr {$target - $arrival}]
        set step  [expr {$error > 0 ? -1 : 1}]
        foreach cell $chain {
            set master [get_lib_cells -of_objects $cell]
            set other  [::flavour_step $cell $step]
            if {$other eq ""} continue
            replace_cell $cell $other
            set now [::mean_arrival $lane_registers]
            if {abs($target - $now) < abs($error)} {
                set arrival $now
                set changed 1
            } else {
                replace_cell $cell $master
            }
            break
        }
    }
    foreach cell $chain {
        lappend swaps [list replace_cell [get_full_name $cell] [get_name [get_lib_cells -of_objects $cell]]]
    }
    puts [format "balance: %s registers at %.1f ps before, %.1f ps after, chain of %d: %s" $lane $start $arrival \
        [llength $chain] [join [lmap cell $chain {get_property $cell ref_name}] " "]]
}

set channel [open $::env(BALANCE_SWAPS) w]
puts $channel "# Written by flow/mre/balance_flat.tcl: flavours of the lane clock buffers"
puts $channel [join $swaps \n]
close $channel
