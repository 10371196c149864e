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

    set placed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend placed [list $inst $x $y]
    }
    set placed [lsort -integer -index [expr {$across + 1}] $placed]

    # Equal bands, each walked out along one half and back along the other
    set total [llength $placed]
    for {set band 0} {$band < $count} {incr band} {
        set first [expr {$band * $total / $count}]
        set last  [expr {($band + 1) * $total / $count - 1}]
        set members [lrange $placed $first $last]
        set middle  [expr {[llength $members] / 2}]
        set outward [lsort -integer -index [expr {$along + 1}] [lrange $members 0 [expr {$middle - 1}]]]
        set inward  [lsort -integer -decreasing -index [expr {$along + 1}] [lrange $members $middle end]]
        set order   [lmap member [concat $outward $inward] {lindex $member 0}]

        # Move a synchroniser first stage away from the chain end
        if {[dict exists $first_stages [[lindex $order end] getName]]} {
            for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
                if {![dict exists $first_stages [[lindex $order $index] getName]]} break
            }
            if {$index < 0} { error "scan_stitch: chain of synchroniser first stages only" }
            set moved [lindex $order $index]
            set order [concat [lreplace $order $index $index] [list $moved]]
        }

        set chain [lindex [lindex $pins $band] 0]

        # Scan input through a port buffer
        set scan_in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set head_net [odb::dbNet_create $block "scan_head_$chain"]
        ::scan_port_buffer "scan_in_buffer_$chain" $scan_in_net $head_net 1
        set previous $head_net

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

# Every scan flop is on a chain
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
        error "scan_stitch: [$inst getName] is on no chain"
    }
}
puts "scan_stitch: $chain_total chains"

# Port buffers and timing buffers of global placement join the supplies
global_connect
