# ============================================================================
# stage.tcl : run a flow stage when its inputs' content changes
# ============================================================================
# tclsh stage.tcl STAMP INPUT... -- COMMAND...
# The stamp holds the SHA-256 of the inputs and the command, less its thread
# counts (NUM_CORES=N and -threads N). A stage whose stamp matches is skipped, and a failed stage loses
# its stamp. An input written as +FILE is an output instead: the stage also
# runs when that file is missing, since an earlier stage may clean it away.

set split [lsearch -exact $argv --]
if {$split < 1 || $split == [llength $argv] - 1} {
    puts stderr "stage: usage: tclsh stage.tcl STAMP INPUT... -- COMMAND..."
    exit 1
}
set stamp   [lindex $argv 0]
set inputs  {}
set outputs {}
foreach argument [lrange $argv 1 [expr {$split - 1}]] {
    if {[string index $argument 0] eq "+"} {
        lappend outputs [string range $argument 1 end]
    } else {
        lappend inputs $argument
    }
}
set command [lrange $argv [expr {$split + 1}] end]

# Content of every input, in order, and the command line
set digest {}
foreach input $inputs {
    if {![file isfile $input]} {
        puts stderr "stage: input $input is missing"
        exit 1
    }
    lappend digest [lindex [exec sha256sum $input] 0]
}
regsub -all {NUM_CORES=\S+} $command {} hashed_command
regsub -all -- {-threads\s+\S+} $hashed_command {} hashed_command
lappend digest $hashed_command
set channel [open "|sha256sum" r+]
puts -nonewline $channel [join $digest \n]
chan close $channel write
set hash [lindex [read $channel] 0]
close $channel

if {[file exists $stamp]} {
    set channel [open $stamp r]
    set previous [string trim [read $channel]]
    close $channel
    set present 1
    foreach output $outputs {
        if {![file exists $output]} {
            set present 0
        }
    }
    if {$previous eq $hash && $present} {
        puts "stage: [file rootname [file tail $stamp]] is up to date"
        exit 0
    }
}

file delete $stamp
set start [clock seconds]
if {[catch {exec {*}$command >@ stdout 2>@ stderr} message]} {
    puts stderr "stage: [file rootname [file tail $stamp]] failed: $message"
    exit 1
}
file mkdir [file dirname $stamp]
set channel [open $stamp w]
puts $channel $hash
close $channel
puts "stage: [file rootname [file tail $stamp]] took [expr {[clock seconds] - $start}] s"
