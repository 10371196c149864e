# ============================================================================
# lane_chain.tcl : buffer chains in front of the lane clock pins
# ============================================================================
# Shared by the tree step (cts_post.tcl) and the balance at global routing
# (grt_balance.tcl). A chain is a row of clkbuf_lane_* buffers between the
# net that the tree gives a lane and the lane's clock pin.

# The chain's buffers, from the one at the pin back towards the tree
proc ::chain_length {iterm} {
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

# The net that the tree gives the lane, ahead of any chain buffer
proc ::chain_source {iterm} {
    set buffers [::chain_length $iterm]
    if {[llength $buffers]} {
        return [[[lindex $buffers end] findITerm A] getNet]
    }
    return [$iterm getNet]
}

# Where the tree drives a net from: its driving cell's output or its port
proc ::net_source_xy {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
            return [list $x $y]
        }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        return [list $x $y]
    }
    error "lane_chain: clock net [$net getName] has no driver"
}

# The chain's buffers split the net from the tree to the pin into equal
# parts along the line between them, so that no part is long and the
# wires' share of the chain's delay, which the estimate may misjudge,
# stays small.
proc ::spread_chain {iterm} {
    set buffers [::chain_length $iterm]
    lassign [::net_source_xy [::chain_source $iterm]] fx fy
    lassign [$iterm getAvgXY] found tx ty
    set parts [expr {[llength $buffers] + 1}]
    set index [llength $buffers]
    foreach buffer $buffers {
        set x [expr {int($fx + ($tx - $fx) * $index / double($parts))}]
        set y [expr {int($fy + ($ty - $fy) * $index / double($parts))}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr index -1
    }
}

# One more buffer at the pin's end of the chain, with a name not yet taken
proc ::chain_add {block iterm master} {
    set count 0
    while {[$block findInst clkbuf_lane_$count] ne "NULL"} {
        incr count
    }
    set source [$iterm getNet]
    set buffer [odb::dbInst_create $block $master clkbuf_lane_$count]
    set net    [odb::dbNet_create $block clknet_lane_$count]
    $net setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    ::spread_chain $iterm
    return $buffer
}

# The buffer at the pin's end of the chain taken out
proc ::chain_remove {block iterm} {
    set buffers [::chain_length $iterm]
    if {![llength $buffers]} {
        return 0
    }
    set buffer [lindex $buffers 0]
    set net    [$iterm getNet]
    set source [[$buffer findITerm A] getNet]
    $iterm disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    $iterm connect $source
    ::spread_chain $iterm
    return 1
}
