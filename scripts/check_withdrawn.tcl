# ============================================================================
# check_withdrawn.tcl : no withdrawn macro in any netlist
# ============================================================================

set withdrawn fakeram_256x128

if {$argc == 0} {
    puts stderr "check_withdrawn: no netlist given"
    exit 1
}

set failed 0
foreach path $argv {
    if {[catch {open $path r} channel]} {
        puts stderr "check_withdrawn: cannot read $path"
        set failed 1
        continue
    }
    set text [read $channel]
    close $channel

    # Comments out
    regsub -all {/\*.*?\*/} $text " " text
    regsub -all {//[^\n]*} $text " " text

    if {![regexp {\ymodule\s} $text]} {
        puts stderr "check_withdrawn: $path holds no module"
        set failed 1
        continue
    }

    set modules [regexp -all {\ymodule\s} $text]
    set instances [regexp -all -inline "(?:^|\[\\s;\])${withdrawn}\\s+(?:#|\\\\|\[A-Za-z_\])" $text]
    if {[llength $instances]} {
        puts stderr "check_withdrawn: $path instantiates $withdrawn [llength $instances] times"
        set failed 1
    } else {
        puts "check_withdrawn: $path clean ($modules modules)"
    }
}

if {$failed} {
    puts stderr "check_withdrawn: FAIL"
    exit 1
}
puts "check_withdrawn: PASS"
