# ============================================================================
# reset_x.tcl : four-state simulation of control outputs after reset
# ============================================================================
# Extra source files on the command line are compiled as further top
# modules, one per file and named after it.

package require json

set root    [file normalize [file join [file dirname [info script]] ..]]
set work    [file join $root build checks reset_x]
set outputs 16
set seconds 300

proc fail {message} {
    puts stderr "reset_x: FAIL: $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Tools and sources
# ----------------------------------------------------------------------------
foreach tool {iverilog vvp timeout} {
    if {[auto_execok $tool] eq ""} { fail "$tool not found" }
}
if {![info exists ::env(FLOW_HOME)]} { fail "FLOW_HOME is not set" }
set cells $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

if {[catch {
    set channel [open [file join $root design.json]]
    set design  [json::json2dict [read $channel]]
    close $channel
    set sources [lmap path [dict get $design files] { file join $root $path }]
} message]} {
    fail "cannot read the file list of design.json: $message"
}
lappend sources {*}[lmap path {models/fakeram_256x64.sv models/fakeregfile_128x64.sv tb/reset_x_tb.sv} { file join $root $path }]

set tops [list -s reset_x_tb]
foreach extra $argv {
    lappend sources [file normalize $extra]
    lappend tops -s [file rootname [file tail $extra]]
}
foreach path [concat $sources [list $cells]] {
    if {![file readable $path]} { fail "cannot read $path" }
}

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
file mkdir $work
set image [file join $work reset_x.vvp]
file delete $image

# The kit's cell models are a library, so only the cells used are elaborated.
if {[catch {exec timeout $seconds iverilog -g2012 -o $image {*}$tops {*}$sources -l $cells 2>@1} log]} {
    puts $log
    fail "iverilog stopped ([lindex $::errorCode 0] [lrange $::errorCode end end])"
}

set status [catch {exec timeout $seconds vvp -n $image 2>@1} log]
set channel [open [file join $work reset_x.log] w]
puts $channel $log
close $channel
if {$status && [lindex $::errorCode 0] eq "CHILDSTATUS" && [lindex $::errorCode 2] == 124} {
    fail "simulation timed out after $seconds s"
}
if {$status} {
    puts $log
    fail "simulation stopped ([lindex $::errorCode 0] [lrange $::errorCode end end])"
}

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
set passed   0
set failed   0
set finished 0
foreach line [split [string trimright $log \n] \n] {
    puts $line
    if {[regexp {^reset_x: PASS \S+$} $line]} {
        incr passed
    } elseif {[regexp {^reset_x: FAIL \S+ unknown at } $line]} {
        incr failed
    } elseif {[regexp "^reset_x: $outputs outputs checked$" $line]} {
        set finished 1
    } elseif {[regexp {^reset_x: (resets released|window of) } $line]} {
    } elseif {[regexp {^\S+: \$finish called at } $line]} {
    } else {
        fail "unparsed line: $line"
    }
}
if {!$finished || $passed + $failed != $outputs} {
    fail "$passed passes and $failed failures, $outputs outputs expected"
}
if {$failed} {
    fail "$failed of $outputs control outputs unknown after reset"
}
puts "reset_x: PASS"
