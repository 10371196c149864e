# ============================================================================
# scan_stitch.tcl : scan chains stitched by placed location
# ============================================================================
# SCAN_CHAINS maps each clock port to the chain numbers that it shifts, for
# example "clk {0 1 2 3 4 5 6 7}". Each chain takes scan_in[n] to scan_out[n]
# through a SCAN_BUFFER at each port.

set block [ord::get_db_block]
set db    [ord::get_db]

set buffer_master [$db findMaster $::env(SCAN_BUFFER)]
if {$buffer_master eq "NULL"} {
    error "scan_stitch: no buffer master"
}

# ----------------------------------------------------------------------------
# Tracing procedures
# ----------------------------------------------------------------------------
# Driver of a net: a port name or an instance terminal
proc ::scan_driver {net} {
    if {$net eq "NULL"} { return {} }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list pin $iterm] }
    }
    return {}
}

# Clock port behind a register clock pin, through gates and buffers
proc ::scan_clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        lassign [::scan_driver [$iterm getNet]] kind driver
        if {$kind eq "port"} { return $driver }
        if {$kind ne "pin"} { return {} }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return {}
        }
    }
    return {}
}

# Register behind a data pin, through buffers and inverters
proc ::scan_source_register {iterm} {
    for {set depth 0} {$depth < 8} {incr depth} {
        lassign [::scan_driver [$iterm getNet]] kind driver
        if {$kind ne "pin"} { return {} }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDFH|DFF)} $master]} { return $inst }
        if {![regexp {^(BUF|INV|HB)} $master]} { return {} }
        set iterm [$inst findITerm A]
    }
    return {}
}

# Buffer between a port net and the logic, placed at the port
proc ::scan_port_buffer {name port_net logic_net input} {
    set block  [ord::get_db_block]
    set buffer [odb::dbInst_create $block $::scan_buffer_master $name]
    if {$input} {
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $logic_net
    } else {
        [$buffer findITerm A] connect $logic_net
        [$buffer findITerm Y] connect $port_net
    }
    set box [[lindex [[lindex [$port_net getBTerms] 0] getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    return $buffer
}
set ::scan_buffer_master $buffer_master

# Block scan output ahead of a port net, back through buffers, and the
# buffers passed on the way
proc ::scan_block_output {net} {
    set buffers {}
    for {set depth 0} {$depth < 16} {incr depth} {
        lassign [::scan_driver $net] kind driver
        if {$kind ne "pin"} {
            return -code error "scan_stitch: [$net getName] has no driving cell"
        }
        set master [[$driver getInst] getMaster]
        if {[$master isBlock]} { return [list $driver $buffers] }
        if {![regexp {^(BUF|HB)} [$master getName]]} {
            return -code error "scan_stitch: [$net getName] comes from [$master getName], not a block"
        }
        lappend buffers [$driver getInst]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return -code error "scan_stitch: no block ahead of [$net getName]"
}

# ----------------------------------------------------------------------------
# Scan flops by clock domain
# ----------------------------------------------------------------------------
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [::scan_clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
        error "scan_stitch: no clock port found behind [$inst getName]"
    }
    dict lappend domains $root $inst
}

# Synchroniser first stages, which must not end a chain
set first_stages {}
dict for {root insts} $domains {
    foreach inst $insts {
        set source [::scan_source_register [$inst findITerm D]]
        if {$source eq ""} continue
        if {[string match DFFASR* [[$source getMaster] getName]]} continue
        set source_root [::scan_clock_root [$source findITerm CLK]]
        if {$source_root ne "" && $source_root ne $root} {
            dict set first_stages [$inst getName] 1
        }
    }
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# SCAN_BLOCK_FLOPS gives, by chain number, the flops that a chain already
# passes through hardened blocks. Such a chain takes a segment of this level's
# flops behind the last block, sized so that all chains of the clock come out
# equal. The chain then ends on a flop of this level near its scan pins.
set block_flops {}
if {[info exists ::env(SCAN_BLOCK_FLOPS)]} {
    set block_flops $::env(SCAN_BLOCK_FLOPS)
}

set chain_total 0
dict for {root chains} $::env(SCAN_CHAINS) {
    if {![dict exists $domains $root]} {
        error "scan_stitch: no scan flop on clock $root"
    }
    set flops [dict get $domains $root]
    set count [llength $chains]

    # Chain order follows the scan_in pins along their edge
    set pins {}
    foreach chain $chains {
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        if {$bterm eq "NULL"} { error "scan_stitch: no port scan_in\[$chain\]" }
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend pins [list $chain [$box xMin] [$box yMin]]
    }
    set xs [lmap pin $pins {lindex $pin 1}]
    set ys [lmap pin $pins {lindex $pin 2}]
    set xspan [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set yspan [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]

    # Pins along a west or east edge give horizontal bands, else vertical ones
    if {$yspan >= $xspan} {
        set across 1
        set along  0
        set pins [lsort -integer -index 2 $pins]
    } else {
        set across 0
        set along  1
        set pins [lsort -integer -index 1 $pins]
    }

    # Walks start at the pin edge
    set die [$block getDieArea]
    if {$along} {
        set centre [expr {([$die yMin] + [$die yMax]) / 2}]
    } else {
        set centre [expr {([$die xMin] + [$die xMax]) / 2}]
    }
    if {[lindex [lindex $pins 0] [expr {$along + 1}]] > $centre} {
        set outward_sort -decreasing
        set inward_sort  -increasing
    } else {
        set outward_sort -increasing
        set inward_sort  -decreasing
    }

    set placed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend placed [list $inst $x $y]
    }

    # Flops a chain, counting those in blocks
    set length_total [llength $placed]
    foreach chain $chains {
        if {[dict exists $block_flops $chain]} {
            incr length_total [dict get $block_flops $chain]
        }
    }
    set sizes    {}
    set through  {}
    set own      {}
    set segments 0
    for {set band 0} {$band < $count} {incr band} {
        set chain [lindex [lindex $pins $band] 0]
        set size  [expr {($band + 1) * $length_total / $count - $band * $length_total / $count}]
        if {[dict exists $block_flops $chain]} {
            incr size -[dict get $block_flops $chain]
            lappend through $chain
            incr segments $size
        } else {
            lappend own $chain
        }
        if {$size < 1} { error "scan_stitch: chain $chain is too long in its blocks to balance" }
        dict set sizes $chain $size
    }

    # Segments take the flops nearest the pin edge
    set segment_flops {}
    if {$segments} {
        set nearest [lsort -integer $outward_sort -index [expr {$along + 1}] $placed]
        foreach member [lrange $nearest 0 [expr {$segments - 1}]] {
            dict set segment_flops [[lindex $member 0] getName] 1
        }
    }
    set through_members {}
    set own_members     {}
    foreach member $placed {
        if {[dict exists $segment_flops [[lindex $member 0] getName]]} {
            lappend through_members $member
        } else {
            lappend own_members $member
        }
    }

    # Bands across each group, each walked out along one half and back along the other
    foreach {group_chains members} [list $through $through_members $own $own_members] {
        if {![llength $group_chains]} continue
        set members [lsort -integer -index [expr {$across + 1}] $members]
        set first 0
        foreach chain $group_chains {
            set last    [expr {$first + [dict get $sizes $chain] - 1}]
            set band    [lrange $members $first $last]
            set first   [expr {$last + 1}]
            set middle  [expr {[llength $band] / 2}]
            set outward [lsort -integer $outward_sort -index [expr {$along + 1}] [lrange $band 0 [expr {$middle - 1}]]]
            set inward  [lsort -integer $inward_sort -index [expr {$along + 1}] [lrange $band $middle end]]
            set order   [lmap member [concat $outward $inward] {lindex $member 0}]
            set segment [expr {$chain in $through}]

            # A segment comes in from the block and walks once towards the pins
            if {$segment} {
                set order [lmap member [lsort -integer $inward_sort -index [expr {$along + 1}] $band] {lindex $member 0}]
            }

            # Move a synchroniser first stage away from the chain end
            if {[dict exists $first_stages [[lindex $order end] getName]]} {
                for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
                    if {![dict exists $first_stages [[lindex $order $index] getName]]} break
                }
                if {$index < 0} { error "scan_stitch: chain of synchroniser first stages only" }
                set moved [lindex $order $index]
                set order [concat [lreplace $order $index $index] [list $moved]]
            }

            # Segment input: the block's scan output, else a port buffer
            set scan_out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
            if {$segment} {
                # The buffers of the old path to the port go, since they
                # lie along the route from the block
                lassign [::scan_block_output $scan_out_net] block_output old_buffers
                set old_nets [list [$block_output getNet]]
                foreach buffer $old_buffers {
                    set output [[$buffer findITerm Y] getNet]
                    if {$output ne $scan_out_net} { lappend old_nets $output }
                    odb::dbInst_destroy $buffer
                }
                $block_output disconnect
                foreach net [lsort -unique $old_nets] {
                    if {$net ne $scan_out_net} { odb::dbNet_destroy $net }
                }
                set previous [odb::dbNet_create $block "scan_head_$chain"]
                $block_output connect $previous
            } else {
                set scan_in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
                set head_net [odb::dbNet_create $block "scan_head_$chain"]
                ::scan_port_buffer "scan_in_buffer_$chain" $scan_in_net $head_net 1
                set previous $head_net
            }

            foreach inst $order {
                set scan_input [$inst findITerm SI]
                if {[$scan_input getNet] ne "NULL"} {
                    error "scan_stitch: SI of [$inst getName] is already connected"
                }
                $scan_input connect $previous
                set previous [[$inst findITerm QN] getNet]
                if {$previous eq "NULL"} {
                    set previous [odb::dbNet_create $block "scan_tail_[$inst getName]"]
                    [$inst findITerm QN] connect $previous
                }
            }

            # Segment output through a new port buffer
            if {$segment} {
                ::scan_port_buffer "scan_out_buffer_$chain" $scan_out_net $previous 0
                puts "scan_stitch: chain $chain on $root, [dict get $block_flops $chain] flops in blocks and [llength $order] after them, [llength $old_buffers] old port buffers removed"
                incr chain_total
                continue
            }

            # Scan output: the tie cell of the RTL gives way to a port buffer
            set scan_out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
            foreach iterm [$scan_out_net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set driver [$iterm getInst]
                set driver_master [[$driver getMaster] getName]
                if {[string match TIELO* $driver_master]} {
                    foreach load [$scan_out_net getITerms] {
                        if {$load ne $iterm} { error "scan_stitch: scan_out\[$chain\] shares its tie with logic" }
                    }
                    $iterm disconnect
                    set alone 1
                    foreach other [$driver getITerms] {
                        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set alone 0 }
                    }
                    if {$alone} { odb::dbInst_destroy $driver }
                } elseif {[string match BUF* $driver_master]} {
                    set buffer_input [$driver findITerm A]
                    lassign [::scan_driver [$buffer_input getNet]] kind tie
                    if {$kind ne "pin" || ![string match TIELO* [[[$tie getInst] getMaster] getName]]} {
                        error "scan_stitch: scan_out\[$chain\] is driven by logic"
                    }
                    $buffer_input disconnect
                    $buffer_input connect $previous
                    set previous ""
                } else {
                    error "scan_stitch: scan_out\[$chain\] is driven by $driver_master"
                }
            }
            if {$previous ne ""} {
                ::scan_port_buffer "scan_out_buffer_$chain" $scan_out_net $previous 0
            }

            puts "scan_stitch: chain $chain on $root, [llength $order] flops"
            incr chain_total
        }
    }
}

# Every scan flop is on a chain
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
        error "scan_stitch: [$inst getName] is on no chain"
    }
}
puts "scan_stitch: $chain_total chains"

# Port buffers and timing buffers of global placement join the supplies
global_connect
