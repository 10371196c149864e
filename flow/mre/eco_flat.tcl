# ============================================================================
# eco_flat.tcl : flavour repair of the top's port paths in flat timing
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
#   ECO_FLAT_CORNER = fast: the choices are applied and each port's hold is
#     judged at FF. A port whose hold fails loses its choices; the rest are
#     appended to 6_eco_swaps.tcl, which the final report applies.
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
proc ::hold_of {port}  { return [::port_slack $port min] }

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
        set cells {}
        foreach pin [[$path_end path] pins] {
            set cell [get_cells -quiet -of_objects $pin]
            if {![llength $cell]} continue
            set cell_name [get_full_name $cell]
            if {[string match u_lane* $cell_name] || $cell_name in $cells} continue
            if {[regexp {^(SDF|DFF|DHL|DLL|ICG|fake)} [get_property $cell ref_name]]} continue
            lappend cells $cell_name
        }
        # A further search frees the path found above
        set hold [::hold_of $port]
        set changed {}
        foreach cell_name $cells {
            set cell   [get_cells $cell_name]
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
    set channel [open $choices w]
    puts $channel [list $chosen]
    close $channel
    puts [format "eco_flat: after repair, setup %.1f ps, hold %.1f ps at SS, %d ports changed" \
              [worst_slack -max] [worst_slack -min] [llength $chosen]]
    exit 0
}

# ============================================================================
# At FF: hold of each changed port
# ============================================================================
set channel [open $choices r]
set chosen [lindex [read $channel] 0]
close $channel
set kept {}
foreach entry $chosen {
    lassign $entry name changed
    set port   [get_ports $name]
    set before [::hold_of $port]
    set undo   {}
    foreach swap $changed {
        lappend undo [list replace_cell [lindex $swap 1] [get_property [get_cells [lindex $swap 1]] ref_name]]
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
set channel [open $swaps a]
puts $channel "# Written by flow/mre/eco_flat.tcl: flavours of the top's port paths judged in flat timing"
foreach swap $kept {
    puts $channel $swap
}
close $channel
puts [format "eco_flat: %d swaps appended to %s, hold %.1f ps at FF" [llength $kept] $swaps [worst_slack -min]]
