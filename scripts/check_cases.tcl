# ============================================================================
# check_cases.tcl : own checks fail on their bad inputs
# ============================================================================
# LANE_ODB names the placed lane that two cases are made from.

set root    [file normalize [file join [file dirname [info script]] ..]]
set work    [file join $root build checks cases]
set seconds 600
set failed  0
cd $root
file mkdir $work

if {[info exists ::env(LANE_ODB)]} {
    set lane_odb $::env(LANE_ODB)
} else {
    set lane_odb build/flow/results/asap7/mre_lane/base/3_place.odb
}
if {![file readable $lane_odb]} {
    puts stderr "check_cases: FAIL: cannot read $lane_odb"
    exit 1
}

# Run a command under a time limit, keep its log, return its exit status
proc run {name args} {
    set status [catch {exec timeout $::seconds {*}$args 2>@1} output]
    set channel [open [file join $::work $name.log] w]
    puts $channel $output
    close $channel
    return [list $status $output]
}

proc build {name args} {
    lassign [run $name.build {*}$args] status output
    if {$status} {
        puts $output
        puts stderr "check_cases: FAIL: case $name could not be built"
        exit 1
    }
}

# The check must exit non-zero and print every expected message
proc expect {name messages args} {
    lassign [run $name {*}$args] status output
    set missing {}
    foreach message $messages {
        if {![regexp -- $message $output]} {
            lappend missing $message
        }
    }
    if {!$status || [llength $missing]} {
        puts $output
        puts stderr "check_cases: FAIL: $name exited with $status, missing: [join $missing {; }]"
        incr ::failed
    } else {
        puts "check_cases: $name failed as expected"
    }
}

set openroad {openroad -exit -no_init -threads 2}

# ----------------------------------------------------------------------------
# Unknown control outputs after reset
# ----------------------------------------------------------------------------
expect reset_x {
    {reset_x: FAIL pslverr unknown}
    {reset_x: FAIL m2_axis_tkeep unknown}
    {2 of 16 control outputs unknown after reset}
} tclsh scripts/reset_x.tcl tests/cases/reset_x_unknown.sv

# ----------------------------------------------------------------------------
# SLVT above its share
# ----------------------------------------------------------------------------
set ::env(CASE_IN)  $lane_odb
set ::env(CASE_OUT) [file join $work slvt_swapped.odb]
build slvt_swapped {*}$openroad tests/cases/slvt_swapped.tcl
set ::env(CHECK_ODB) $::env(CASE_OUT)
expect check_slvt {
    {SLVT is 40\.0% of instances, above 35%}
} {*}$openroad scripts/check_slvt.tcl

# ----------------------------------------------------------------------------
# Channels: one too wide, one with a cell
# ----------------------------------------------------------------------------
set ::env(CASE_OUT) [file join $work channels_broken.odb]
build channels_broken {*}$openroad tests/cases/channels_broken.tcl
set ::env(CHECK_ODB) $::env(CASE_OUT)
expect check_channels {
    {u_lane1 and u_lane2 is 14\.000 um, wider than 12 um}
    {stray_buffer \(BUFx2_ASAP7_75t_R\) lies in the channel between u_lane0 and u_lane1}
} {*}$openroad scripts/check_channels.tcl

if {$failed} {
    puts stderr "check_cases: FAIL: $failed checks passed a bad input or said the wrong thing"
    exit 1
}
puts "check_cases: every check failed on its bad input"
