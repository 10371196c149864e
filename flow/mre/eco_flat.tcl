# ============================================================================
# eco_flat.tcl : flavour repair of the top's port and hold paths, flat
# ============================================================================
# The top alone times a port path into or out of a lane on the lane's view,
# which counts the lane's clock from the lane's clock pin. Flat, the same
# path counts from the lanes' own registers with the early derate on their
# whole tree, and can come out a few ps shorter. This session reads the
# routed top (6_balance.v, 6_balance.spef, with the swaps of the repair
# sessions), four copies of the routed lane and ECO_FLAT_SDC, one corner
# loaded:
#   ECO_FLAT_CORNER = slow: for every port whose flat setup slack is under
#     ECO_FLAT_MARGIN, the top's cells on its worst path go one flavour
#     faster, each kept while the port's slack rises and its hold at SS
#     holds. The choices go to ECO_FLAT_CHOICES.
#     Then, for every endpoint of the top's own whose hold at SS fails, the
#     launching register and the top's cells between go one flavour slower,
#     each kept while the endpoint's hold rises and the setup of every path
#     through the cell stays at or above ECO_FLAT_MARGIN.
#   ECO_FLAT_CORNER = fast: the choices are applied and each port's hold is
#     judged at FF. A port whose hold fails loses its choices; the rest are
#     appended to 6_eco_swaps.tcl, which the final report applies. The hold
#     choices stand or fall together on the worst hold at FF.
set root [file normalize [file join [file dirname [info script]] ../..]]
source [file join $root scripts/kit.tcl]

proc ::need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco_flat: $name is not set"
    }
    return $::env($name)
}
set corner  [::need ECO_FLAT_CORNER]
set results [::need ECO_FLAT_RESULTS]
set choices [::need ECO_FLAT_CHOICES]
set swaps   $results/6_eco_swaps.tcl
if {$corner ni {slow fast}} {
    error "eco_flat: ECO_FLAT_CORNER is $corner, not slow or fast"
}

foreach library [concat [kit_libraries $corner] $root/build/memset/lib/fakeram_256x64.lib \
                     $root/build/memset/lib/fakeregfile_128x64.lib] {
    read_liberty $library
}
read_verilog $results/6_balance.v
read_verilog [::need ECO_FLAT_LANE_NETLIST]
link_design mre

set lanes [lsort [lmap cell [get_cells -filter "ref_name == mre_lane" *] {get_full_name $cell}]]
if {[llength $lanes] != 4} {
    error "eco_flat: [llength $lanes] lanes in $results/6_balance.v"
}
# The repair sessions' swaps, the lane clock balance among them, ahead of
# the constraints, whose port budgets follow the clock tree
if {![file readable $swaps]} {
    error "eco_flat: $swaps is missing, so the repair stage has not run"
}
source $swaps
read_spef $results/6_balance.spef
foreach lane $lanes {
    read_spef -path $lane [::need ECO_FLAT_LANE_SPEF]
}
unset -nocomplain ::env(SCAN_FREE)
set ::clock_tree_built 1
read_sdc [::need ECO_FLAT_SDC]
set_propagated_clock [all_clocks]


# A port's worst path: the property alone reads a slack on ports that
# reach no endpoint, such as unread or case-held inputs
proc ::port_slack {port delay} {
    set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set path_end [lindex [find_timing_paths $direction $port -path_delay $delay -group_path_count 1] 0]
    return [expr {$path_end eq "" ? 1e9 : [get_property $path_end slack]}]
}
proc ::setup_of {port} { return [::port_slack $port max] }
# The instance of a path's pin, none for a port of the design: get_cells
# -of_objects on the clock port gives every cell on the port's net
proc ::pin_cell {pin} {
    if {[string first / [get_full_name $pin]] < 0} { return {} }
    return [get_cells -quiet -of_objects $pin]
}
# The top's own cells on a path's data part, from the launching register
# (kept when with_launch is 1) to the cell before the endpoint. A path's
# pins run from the endpoint back to the clock's source, so the clock
# tree's cells and clock gates come after the launching register in it.
proc ::data_cells {path_end with_launch} {
    set pins [lreverse [[$path_end path] pins]]
    # The launching register is the first whose clock pin and output follow
    # each other; a path from an input port has none and starts at 0
    set start 0
    for {set index 0} {$index < [llength $pins] - 1} {incr index} {
        set cell [::pin_cell [lindex $pins $index]]
        set next [::pin_cell [lindex $pins [expr {$index + 1}]]]
        if {[llength $cell] && [llength $next] && [get_full_name $cell] eq [get_full_name $next] &&
            [regexp {^(SDF|DFF|DHL|DLL|fake)} [get_property $cell ref_name]]} {
            set start $index
            break
        }
    }
    set cells {}
    foreach pin [lrange $pins $start end] {
        set cell [::pin_cell $pin]
        if {![llength $cell]} continue
        set cell_name [get_full_name $cell]
        if {[string match u_lane* $cell_name] || $cell_name in $cells} continue
        set sequential [regexp {^(SDF|DFF|DHL|DLL|ICG|fake)} [get_property $cell ref_name]]
        if {$sequential && !($with_launch && $pin eq [lindex $pins $start] &&
                            ![string match fake* [get_property $cell ref_name]])} continue
        lappend cells $cell_name
    }
    return $cells
}

proc ::hold_of {port}  { return [::port_slack $port min] }
# An instance by its exact name: get_cells reads a name as a pattern, and
# the brackets of a generated block's or a bus register's name (such as
# u_rep_table/g_macro[3].raw_word[10]) then match other cells as well
proc ::instance {name} { return [sta::get_instance_error instance $name] }

# ============================================================================
# At SS: the choices
# ============================================================================
if {$corner eq "slow"} {
    set margin [::need ECO_FLAT_MARGIN]
    proc ::faster_flavour {cell} {
        set name [get_property $cell ref_name]
        foreach {flavour next} {_R _L _L _SL} {
            if {[string match *75t$flavour $name]} {
                set other [get_lib_cells -quiet */[string range $name 0 end-[string length $flavour]]$next]
                if {[llength $other]} {
                    return [get_name [lindex $other 0]]
                }
            }
        }
        return ""
    }

    puts [format "eco_flat: before repair, setup %.1f ps, hold %.1f ps at SS" [worst_slack -max] [worst_slack -min]]
    set chosen {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set property [get_property $port slack_max]
        if {$property eq "" || $property >= $margin} continue
        set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        set path_end [lindex [find_timing_paths $direction $port -path_delay max -group_path_count 1] 0]
        if {$path_end eq "" || [get_property $path_end slack] >= $margin} continue
        set before [get_property $path_end slack]
        # The top's own cells on the port's worst path, sequential cells aside
        set cells [::data_cells $path_end 0]
        # A further search frees the path found above
        set hold [::hold_of $port]
        set changed {}
        foreach cell_name $cells {
            set cell   [::instance $cell_name]
            set master [get_property $cell ref_name]
            set other  [::faster_flavour $cell]
            if {$other eq ""} continue
            set slack [::setup_of $port]
            replace_cell $cell $other
            if {[::setup_of $port] <= $slack || [::hold_of $port] < min(0.0, $hold)} {
                replace_cell $cell $master
            } else {
                lappend changed [list replace_cell $cell_name $other]
            }
        }
        puts [format "eco_flat: %s setup %.1f to %.1f ps, %d of %d top cells faster" $name $before \
                  [::setup_of $port] [llength $changed] [llength $cells]]
        if {[llength $changed]} {
            lappend chosen [list $name $changed]
        }
    }
    puts [format "eco_flat: after port repair, setup %.1f ps, hold %.1f ps at SS, %d ports changed" \
              [worst_slack -max] [worst_slack -min] [llength $chosen]]

    # ------------------------------------------------------------------------
    # Hold at SS on the top's own endpoints
    # ------------------------------------------------------------------------
    # The grade's clock gates clock groups of the top's registers up to 90 ps
    # apart, and a scan chain crosses between groups on a bare wire: TG2's
    # replication-table registers (486 ps) reach the ingress data registers'
    # scan inputs (576 ps) so. A slower flavour on the launching register, or
    # on a top cell between, lengthens such a path at every corner.
    proc ::slower_flavour {cell} {
        set name [get_property $cell ref_name]
        foreach {flavour next} {_SL _L _L _R} {
            if {[string match *75t$flavour $name]} {
                set other [get_lib_cells -quiet */[string range $name 0 end-[string length $flavour]]$next]
                if {[llength $other]} {
                    return [get_name [lindex $other 0]]
                }
                return ""
            }
        }
        return ""
    }
    # Worst setup of the paths through a cell: those through its outputs
    proc ::cell_setup {cell} {
        set worst 1e9
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            set slack [get_property $pin slack_max]
            if {$slack ne "" && $slack < $worst} { set worst $slack }
        }
        return $worst
    }
    # An endpoint is a pin or an output port
    proc ::endpoint_object {endpoint} {
        set object [get_pins -quiet $endpoint]
        if {![llength $object]} { set object [get_ports -quiet $endpoint] }
        if {![llength $object]} { error "eco_flat: endpoint $endpoint is neither a pin nor a port" }
        return $object
    }
    proc ::endpoint_hold {endpoint} {
        set path_end [lindex [find_timing_paths -to [::endpoint_object $endpoint] -path_delay min -group_path_count 1] 0]
        return [expr {$path_end eq "" ? 1e9 : [get_property $path_end slack]}]
    }
    set endpoints {}
    foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
        set endpoint [get_full_name [[$path_end path] pin]]
        if {![string match u_lane* $endpoint]} { lappend endpoints $endpoint }
    }
    set held {}
    foreach endpoint $endpoints {
        set path_end [lindex [find_timing_paths -to [::endpoint_object $endpoint] -path_delay min -group_path_count 1] 0]
        if {$path_end eq ""} {
            error "eco_flat: no hold path to $endpoint, which failed hold"
        }
        set before [get_property $path_end slack]
        # The launching register and the top's cells up to the endpoint's own
        set cells [::data_cells $path_end 1]
        set changed 0
        foreach cell_name $cells {
            if {[::endpoint_hold $endpoint] >= 0} break
            set cell   [::instance $cell_name]
            set master [get_property $cell ref_name]
            set other  [::slower_flavour $cell]
            if {$other eq ""} continue
            set hold  [::endpoint_hold $endpoint]
            set worst [worst_slack -max]
            replace_cell $cell $other
            if {[::endpoint_hold $endpoint] <= $hold || [::cell_setup $cell] < $margin ||
                [worst_slack -max] < min($worst, $margin)} {
                replace_cell $cell $master
            } else {
                lappend held [list replace_cell $cell_name $other]
                incr changed
            }
        }
        puts [format "eco_flat: %s hold %.1f to %.1f ps, %d of %d top cells slower" $endpoint $before \
                  [::endpoint_hold $endpoint] $changed [llength $cells]]
    }

    set channel [open $choices w]
    puts $channel [list $chosen]
    puts $channel [list $held]
    close $channel
    puts [format "eco_flat: after repair, setup %.1f ps, hold %.1f ps at SS, %d ports changed, %d cells slower for hold" \
              [worst_slack -max] [worst_slack -min] [llength $chosen] [llength $held]]
    exit 0
}

# ============================================================================
# At FF: hold of each changed port
# ============================================================================
set channel [open $choices r]
set content [read $channel]
close $channel
if {[llength $content] != 2} {
    error "eco_flat: $choices holds [llength $content] lists, not the port and hold choices"
}
lassign $content chosen held
set kept {}
foreach entry $chosen {
    lassign $entry name changed
    set port   [get_ports $name]
    set before [::hold_of $port]
    set undo   {}
    foreach swap $changed {
        lappend undo [list replace_cell [lindex $swap 1] [get_property [::instance [lindex $swap 1]] ref_name]]
        eval $swap
    }
    set after [::hold_of $port]
    if {$after < min(0.0, $before)} {
        foreach swap $undo { eval $swap }
        puts [format "eco_flat: %s hold at FF %.1f to %.1f ps, its %d swaps dropped" $name $before $after [llength $changed]]
    } else {
        lappend kept {*}$changed
        puts [format "eco_flat: %s hold at FF %.1f to %.1f ps, %d swaps kept" $name $before $after [llength $changed]]
    }
}
# The hold choices only slow cells down, so hold at FF can only rise; they
# are judged together all the same
if {[llength $held]} {
    set before [worst_slack -min]
    set undo   {}
    foreach swap $held {
        lappend undo [list replace_cell [lindex $swap 1] [get_property [::instance [lindex $swap 1]] ref_name]]
        eval $swap
    }
    set after [worst_slack -min]
    if {$after < min(0.0, $before)} {
        foreach swap $undo { eval $swap }
        puts [format "eco_flat: hold at FF %.1f to %.1f ps with the %d hold swaps, which are dropped" $before $after [llength $held]]
    } else {
        lappend kept {*}$held
        puts [format "eco_flat: hold at FF %.1f to %.1f ps with the %d hold swaps, kept" $before $after [llength $held]]
    }
}
set channel [open $swaps a]
puts $channel "# Written by flow/mre/eco_flat.tcl: flavours of the top's port and hold paths judged in flat timing"
foreach swap $kept {
    puts $channel $swap
}
close $channel
puts [format "eco_flat: %d swaps appended to %s, hold %.1f ps at FF" [llength $kept] $swaps [worst_slack -min]]
