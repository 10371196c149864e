# ============================================================================
# flat_timing.tcl : flat timing of the routed hierarchy
# ============================================================================
set root    [file normalize [file join [file dirname [info script]] ..]]
source [file join $root scripts/kit.tcl]
set results [file join $root build/flow/results/asap7]

proc fail {message} {
    puts "flat_timing: FAIL: $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set top_netlist  [setting FLAT_TOP_NETLIST  $results/mre/base/6_final.v]
set top_spef     [setting FLAT_TOP_SPEF     $results/mre/base/6_final.spef]
set lane_netlist [setting FLAT_LANE_NETLIST $results/mre_lane/base/6_final.v]
set lane_spef    [setting FLAT_LANE_SPEF    $results/mre_lane/base/6_final.spef]
set out          [file normalize [setting FLAT_OUT $root/build/flat]]
set summary      [setting FLAT_SUMMARY $out/summary.txt]
set clocks       [setting FLAT_CLOCKS propagated]
set memories     [setting FLAT_MEMORY_LIBS [list $root/build/memset/lib/fakeram_256x64.lib \
                                                 $root/build/memset/lib/fakeregfile_128x64.lib]]

if {$clocks ni {propagated ideal}} {
    fail "FLAT_CLOCKS is $clocks, not propagated or ideal"
}

foreach corner {slow fast} {
    set libraries($corner) [concat [setting FLAT_[string toupper $corner]_LIBS [kit_libraries $corner]] $memories]
}

# ============================================================================
# One session: a mode at a corner
# ============================================================================
if {[info exists ::env(FLAT_SESSION)]} {
    set start [clock seconds]
    lassign $::env(FLAT_SESSION) mode corner
    set folder $out/${mode}_$corner
    set report $folder/report.txt

    # ------------------------------------------------------------------------
    # Netlists
    # ------------------------------------------------------------------------
    foreach library $libraries($corner) {
        read_liberty $library
    }
    read_verilog $top_netlist
    read_verilog $lane_netlist
    link_design mre

    set lanes [get_cells -quiet -filter "ref_name == mre_lane" *]
    if {![llength $lanes]} {
        fail "no instance of mre_lane in $top_netlist"
    }
    # A module that the reader does not find becomes an empty black box
    set instances 0
    foreach cell [get_cells -hierarchical *] {
        if {![$cell is_leaf]} continue
        if {[$cell liberty_cell] eq "NULL"} {
            fail "[get_full_name $cell] ([get_property $cell ref_name]) has no Liberty view"
        }
        incr instances
    }

    # ------------------------------------------------------------------------
    # Parasitics
    # ------------------------------------------------------------------------
    read_spef $top_spef
    foreach lane $lanes {
        read_spef -path [get_full_name $lane] $lane_spef
    }

    # Drivers without loads (unread input ports) have no net to extract and
    # are counted apart. A partly annotated driver lists its missing loads
    # below it.
    report_parasitic_annotation -report_unannotated > $folder/annotation.txt
    set channel [open $folder/annotation.txt r]
    set lines [split [read $channel] \n]
    close $channel
    set headers 0
    set listed 0
    set expected 0
    set partial 0
    set unannotated {}
    set unread {}
    set unloaded 0
    foreach line $lines {
        if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partly]} {
            incr headers
            incr expected $count
            set partial [expr {$partly ne ""}]
        } elseif {[regexp {^ (\S+)$} $line -> name]} {
            incr listed
            set pin [sta::find_pin $name]
            if {$pin eq "NULL"} {
                fail "unannotated driver $name not found in the netlist"
            }
            set loads $partial
            set connected [$pin connected_pin_iterator]
            while {[$connected has_next]} {
                set other [$connected next]
                if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
                    incr loads
                }
            }
            $connected finish
            if {$loads} {
                lappend unannotated $name
            } else {
                incr unloaded
            }
        } elseif {$partial && [regexp {^  (\S+)$} $line -> name]} {
            lappend unread $name
        } elseif {[string trim $line] ne ""} {
            fail "annotation report line not understood: $line"
        }
    }
    if {$headers != 2 || $listed != $expected} {
        fail "annotation report has $headers counts and $listed of $expected drivers"
    }

    # ------------------------------------------------------------------------
    # Constraints
    # ------------------------------------------------------------------------
    # The flow leaves the scan enable free. Sign-off holds it by case
    # analysis, so the setting must not leak in from a flow shell.
    unset -nocomplain ::env(SCAN_FREE)
    if {$clocks eq "propagated"} {
        set ::clock_tree_built 1
    }
    read_sdc $root/constraints/mre.$mode.sdc
    if {$clocks eq "propagated"} {
        set_propagated_clock [all_clocks]
    }

    # ------------------------------------------------------------------------
    # Figures and paths
    # ------------------------------------------------------------------------
    set figures [dict create instances $instances lanes [llength $lanes] \
                     unannotated [llength $unannotated] unloaded $unloaded]
    dict set figures setup_wns [worst_slack -max]
    dict set figures setup_tns [total_negative_slack -max]
    dict set figures hold_wns  [worst_slack -min]
    dict set figures hold_tns  [total_negative_slack -min]

    set channel [open $report w]
    puts $channel "flat timing, mode $mode, corner $corner, $clocks clocks"
    puts $channel "top  $top_netlist\n     $top_spef"
    puts $channel "lane $lane_netlist\n     $lane_spef"
    puts $channel "lanes [lmap lane $lanes {get_full_name $lane}], $instances leaf instances"
    puts $channel "unannotated loaded nets [llength $unannotated], unloaded drivers $unloaded"
    foreach name $unannotated {
        puts $channel "  driver $name"
    }
    foreach name $unread {
        puts $channel "  load   $name"
    }
    close $channel
    report_checks -path_delay max -format full_clock_expanded -digits 1 >> $report
    report_checks -path_delay min -format full_clock_expanded -digits 1 >> $report

    # Crossings: into a lane through its inputs, out through its outputs
    set boundary(into) [get_pins -of_objects $lanes -filter "direction == input"]
    set boundary(out)  [get_pins -of_objects $lanes -filter "direction == output"]
    foreach way {into out} {
        foreach {side check} {max setup min hold} {
            set ends [find_timing_paths -through $boundary($way) -path_delay $side -group_path_count 1]
            set worst ""
            foreach end $ends {
                if {$worst eq "" || [$end slack] < [$worst slack]} {
                    set worst $end
                }
            }
            if {$worst eq ""} {
                fail "no constrained $check path runs $way the lanes in $mode at $corner"
            }
            dict set figures ${way}_$check [sta::time_sta_ui [$worst slack]]
            set channel [open $report a]
            puts $channel "\nWorst $check path [dict get {into into out {out of}} $way] the lanes"
            close $channel
            report_checks -through $boundary($way) -path_delay $side -format full_clock_expanded -digits 1 >> $report
        }
    }

    dict set figures seconds [expr {[clock seconds] - $start}]
    set channel [open $folder/figures.txt w]
    dict for {name value} $figures {
        puts $channel [format "%-12s %s" $name $value]
    }
    close $channel
    exit 0
}

# ============================================================================
# Four sessions in parallel, then the summary
# ============================================================================
set start  [clock seconds]
set tool   [setting FLAT_STA sta]
set script [file normalize [info script]]

foreach file [concat $top_netlist $top_spef $lane_netlist $lane_spef $libraries(slow) $libraries(fast) \
                  $root/constraints/mre.func.sdc $root/constraints/mre.shift.sdc] {
    if {![file readable $file]} {
        fail "missing input $file"
    }
}

# One thread a session keeps the four within the machine's share
set sessions {}
foreach mode {func shift} {
    foreach corner {slow fast} {
        set folder $out/${mode}_$corner
        file delete -force $folder
        file mkdir $folder
        set ::env(FLAT_SESSION) [list $mode $corner]
        set channel [open |[list $tool -no_init -exit -threads 1 $script >& $folder/session.log] w]
        lappend sessions [list $mode $corner $channel]
    }
}
unset ::env(FLAT_SESSION)

set failed {}
foreach session $sessions {
    lassign $session mode corner channel
    if {[catch {close $channel} message]} {
        lappend failed "${mode}_$corner ($message, see $out/${mode}_$corner/session.log)"
    }
}
if {[llength $failed]} {
    foreach session $sessions {
        lassign $session mode corner
        set log $out/${mode}_$corner/session.log
        if {[file exists $log]} {
            foreach line [split [exec tail -n 3 $log] \n] {
                puts "  ${mode}_$corner: $line"
            }
        }
    }
    fail "session failed: [join $failed {, }]"
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set columns {setup_wns setup_tns hold_wns hold_tns into_setup out_setup into_hold out_hold unannotated seconds}
set lines {}
lappend lines "Flat timing of mre, $clocks clocks, slack in ps, four sessions in [expr {[clock seconds] - $start}] s"
lappend lines "  top  $top_netlist"
lappend lines "       $top_spef"
lappend lines "  lane $lane_netlist"
lappend lines "       $lane_spef"
lappend lines ""
lappend lines [format "%-6s %-5s %10s %12s %10s %12s %10s %10s %10s %10s %11s %7s" mode corner {*}$columns]

set met 1
set worst_setup ""
set worst_hold ""
set unannotated {}
foreach session $sessions {
    lassign $session mode corner
    set file $out/${mode}_$corner/figures.txt
    if {![file readable $file]} {
        fail "no figures from ${mode}_$corner"
    }
    set channel [open $file r]
    set figures {}
    foreach line [split [string trim [read $channel]] \n] {
        if {![regexp {^(\w+)\s+(\S+)$} $line -> name value] || ![string is double -strict $value]} {
            fail "figure line not understood in $file: $line"
        }
        dict set figures $name $value
    }
    close $channel
    set row {}
    foreach column $columns {
        if {![dict exists $figures $column]} {
            fail "$file has no $column"
        }
        lappend row [dict get $figures $column]
    }
    lappend lines [format "%-6s %-5s %10.1f %12.1f %10.1f %12.1f %10.1f %10.1f %10.1f %10.1f %11d %7d" \
                       $mode $corner {*}$row]

    set setup [dict get $figures setup_wns]
    set hold  [dict get $figures hold_wns]
    if {$setup < 0 || $hold < 0} {
        set met 0
    }
    if {$worst_setup eq "" || $setup < [lindex $worst_setup 0]} {
        set worst_setup [list $setup ${mode}_$corner]
    }
    if {$worst_hold eq "" || $hold < [lindex $worst_hold 0]} {
        set worst_hold [list $hold ${mode}_$corner]
    }
    if {[dict get $figures unannotated]} {
        lappend unannotated "${mode}_$corner [expr {int([dict get $figures unannotated])}]"
    }
}

set verdict [expr {$met ? "FLAT TIMING MET" : "FLAT TIMING NOT MET"}]
append verdict [format " (%s clocks): worst setup %.1f ps in %s, worst hold %.1f ps in %s" \
                    $clocks {*}$worst_setup {*}$worst_hold]
lappend lines "" $verdict

file mkdir [file dirname $summary]
set channel [open $summary w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

if {[llength $unannotated]} {
    fail "unannotated loaded nets in [join $unannotated {, }] (listed in each session's report.txt)"
}

# A miss fails the check, so that make signoff reports it
exit [expr {$met ? 0 : 1}]
