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
set constraints  [dict create \
    func  [setting FLAT_FUNC_SDC  $root/constraints/mre.func.sdc] \
    shift [setting FLAT_SHIFT_SDC $root/constraints/mre.shift.sdc]]
set summary      [setting FLAT_SUMMARY $out/summary.txt]
set clocks       [setting FLAT_CLOCKS propagated]
set modes        [setting FLAT_MODES {func shift}]
set jobs         [setting FLAT_JOBS 4]
set memories     [setting FLAT_MEMORY_LIBS [list $root/build/memset/lib/fakeram_256x64.lib \
                                                 $root/build/memset/lib/fakeregfile_128x64.lib]]

if {$clocks ni {propagated ideal}} {
    fail "FLAT_CLOCKS is $clocks, not propagated or ideal"
}
if {![llength $modes] || [llength [lsort -unique $modes]] != [llength $modes] ||
    [llength [lmap mode $modes {expr {$mode in {func shift} ? [continue] : $mode}}]]} {
    fail "FLAT_MODES is $modes, not a selection of func and shift"
}
if {![string is integer -strict $jobs] || $jobs < 1} {
    fail "FLAT_JOBS is $jobs, not a positive count"
}

# Reset sources by name, the lane's inside each lane instance
set reset_patterns [dict create \
    core [setting FLAT_RESET_CORE {u_resets/core_pipe[1]*}] \
    top  [setting FLAT_RESET_TOP  {u_resets/core_rst_n*}] \
    apb  [setting FLAT_RESET_APB  {u_resets/apb_pipe[1]*}] \
    lane [setting FLAT_RESET_LANE {reset*}]]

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
    # Reset sources
    # ------------------------------------------------------------------------
    # Registers by name here, kept below if they reach a reset endpoint
    set reset_sources [dict create]
    if {$mode eq "func"} {
        set registers [dict create]
        foreach cell [all_registers -cells] {
            dict set registers [get_full_name $cell] 1
        }
        set patterns [dict remove $reset_patterns lane]
        foreach lane $lanes {
            lappend patterns [get_full_name $lane] [get_full_name $lane]/[dict get $reset_patterns lane]
        }
        foreach {source pattern} $patterns {
            set cells {}
            foreach cell [get_cells -quiet $pattern] {
                if {[dict exists $registers [get_full_name $cell]]} {
                    lappend cells [get_full_name $cell]
                }
            }
            if {![llength $cells]} {
                fail "reset source $source: no register matches $pattern"
            }
            dict set reset_sources $source $cells
        }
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
    read_sdc [dict get $constraints $mode]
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

    # ------------------------------------------------------------------------
    # Reset fan-out
    # ------------------------------------------------------------------------
    if {$mode eq "func"} {
        # A lane takes its reset from the register at its mouth in the top,
        # which is timed with the lane's own reset registers.
        foreach lane $lanes {
            set name [get_full_name $lane]
            set mouth {}
            foreach end [find_timing_paths -through [get_pins $name/rst_n] -path_delay max \
                             -group_path_count 10 -endpoint_path_count 10] {
                set cell [get_full_name [[[[$end path] start_path] pin] instance]]
                if {[dict exists $registers $cell] && $cell ni $mouth} {
                    lappend mouth $cell
                }
            }
            if {![llength $mouth]} {
                fail "reset source $name: no register drives $name/rst_n"
            }
            dict set reset_sources $name [concat $mouth [dict get $reset_sources $name]]
        }

        # The scan data pins are timed in this mode too, but scan_en holds them
        # off, so they are no reset endpoints.
        set reset_lines {}
        dict for {source cells} $reset_sources {
            set kept {}
            set reset_reached(max) [dict create]
            set reset_reached(min) [dict create]
            set reset_worst(max) ""
            set reset_worst(min) ""
            foreach cell $cells {
                set count 0
                foreach side {max min} {
                    foreach end [find_timing_paths -from [get_cells $cell] -path_delay $side \
                                     -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
                        set pin [get_full_name [$end pin]]
                        if {[string match */SI $pin]} continue
                        set slack [sta::time_sta_ui [$end slack]]
                        dict set reset_reached($side) $pin 1
                        if {$reset_worst($side) eq "" || $slack < [lindex $reset_worst($side) 0]} {
                            set reset_worst($side) [list $slack $cell $pin]
                        }
                        incr count
                    }
                }
                if {$count} {
                    lappend kept $cell
                }
            }
            if {![llength $kept]} {
                fail "reset source $source: [join $cells {, }] reach no reset endpoint"
            }
            if {![dict size $reset_reached(max)] || ![dict size $reset_reached(min)]} {
                fail "reset source $source reaches [dict size $reset_reached(max)] setup and [dict size $reset_reached(min)] hold endpoints"
            }
            set ports [llength [lmap pin [dict keys $reset_reached(max)] {expr {[string first / $pin] < 0 ? $pin : [continue]}}]]
            lappend reset_lines [format "%-8s %3d %6d %10.1f %10.1f" $source [llength $kept] \
                                     [dict size $reset_reached(max)] [lindex $reset_worst(max) 0] [lindex $reset_worst(min) 0]]

            set channel [open $report a]
            puts $channel "\nReset source $source, [dict size $reset_reached(max)] setup and [dict size $reset_reached(min)] hold endpoints, $ports of them ports"
            foreach cell $kept {
                puts $channel "  register $cell"
            }
            close $channel
            foreach side {max min} {
                lassign $reset_worst($side) slack cell pin
                set to [expr {[string first / $pin] < 0 ? [get_ports $pin] : [get_pins $pin]}]
                report_checks -from [get_cells $cell] -to $to -path_delay $side \
                    -format full_clock_expanded -digits 1 >> $report
            }
        }
        set channel [open $folder/reset.txt w]
        puts $channel [join $reset_lines \n]
        close $channel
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
# Sessions, then the summary
# ============================================================================
set start  [clock seconds]
set tool   [setting FLAT_STA sta]
set script [file normalize [info script]]

foreach file [concat $top_netlist $top_spef $lane_netlist $lane_spef $libraries(slow) $libraries(fast) \
                  [dict values $constraints]] {
    if {![file readable $file]} {
        fail "missing input $file"
    }
}

# One thread a session, at most FLAT_JOBS sessions at once
proc finish {session} {
    lassign $session mode corner channel
    if {[catch {close $channel} message]} {
        lappend ::failed "${mode}_$corner ($message, see $::out/${mode}_$corner/session.log)"
    }
}

set failed {}
set sessions {}
set running {}
foreach mode $modes {
    foreach corner {slow fast} {
        if {[llength $running] >= $jobs} {
            set running [lassign $running oldest]
            finish $oldest
        }
        set folder $out/${mode}_$corner
        file delete -force $folder
        file mkdir $folder
        set ::env(FLAT_SESSION) [list $mode $corner]
        set channel [open |[list $tool -no_init -exit -threads 1 $script >& $folder/session.log] w]
        lappend sessions [list $mode $corner]
        lappend running [list $mode $corner $channel]
    }
}
unset ::env(FLAT_SESSION)
foreach session $running {
    finish $session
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
lappend lines "Flat timing of mre, $clocks clocks, slack in ps, [llength $sessions] sessions in [expr {[clock seconds] - $start}] s"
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

# ----------------------------------------------------------------------------
# Reset fan-out
# ----------------------------------------------------------------------------
lappend lines "" "Reset fan-out in mode func, slack in ps"
lappend lines [format "%-8s %-5s %9s %9s %10s %10s" source corner registers endpoints setup hold]
set reset_met 1
set reset_setup ""
set reset_hold ""
foreach session $sessions {
    lassign $session mode corner
    if {$mode ne "func"} continue
    set file $out/${mode}_$corner/reset.txt
    if {![file readable $file]} {
        fail "no reset figures from ${mode}_$corner"
    }
    set channel [open $file r]
    set rows [split [string trim [read $channel]] \n]
    close $channel
    if {![llength $rows]} {
        fail "no reset source in $file"
    }
    foreach row $rows {
        if {![regexp {^(\S+)\s+(\d+)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)$} $row -> source registers endpoints setup hold]} {
            fail "reset line not understood in $file: $row"
        }
        lappend lines [format "%-8s %-5s %9d %9d %10.1f %10.1f" $source $corner $registers $endpoints $setup $hold]
        if {$setup < 0 || $hold < 0} {
            set reset_met 0
        }
        if {$reset_setup eq "" || $setup < [lindex $reset_setup 0]} {
            set reset_setup [list $setup "$source, $corner"]
        }
        if {$reset_hold eq "" || $hold < [lindex $reset_hold 0]} {
            set reset_hold [list $hold "$source, $corner"]
        }
    }
}
if {$reset_setup eq ""} {
    fail "reset fan-out not timed, FLAT_MODES is $modes"
}
set verdict [expr {$reset_met ? "RESET FAN-OUT MET" : "RESET FAN-OUT NOT MET"}]
append verdict [format ": worst setup %.1f ps (%s), worst hold %.1f ps (%s)" {*}$reset_setup {*}$reset_hold]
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
exit [expr {$met && $reset_met ? 0 : 1}]
