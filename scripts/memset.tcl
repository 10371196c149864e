# ============================================================================
# memset.tcl : restricted memory set from the installed kit
# ============================================================================

proc fail {message} {
    puts stderr "memset: $message"
    exit 1
}

proc read_text {path} {
    if {[catch {open $path r} channel]} { fail "cannot read $path" }
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# Withdrawn views
proc withdrawn {name} {
    return [string match fakeram_256x128* $name]
}

# Drop every internal_power group, counting braces
proc strip_internal_power {text path} {
    set result ""
    set position 0
    set removed 0
    while {[regexp -indices -start $position {\n[ \t]*internal_power\s*\(\s*\)\s*\{} $text match]} {
        lassign $match start open
        append result [string range $text $position [expr {$start - 1}]]
        set depth 0
        set index $open
        set length [string length $text]
        while {$index < $length} {
            set char [string index $text $index]
            if {$char eq "\{"} {
                incr depth
            } elseif {$char eq "\}"} {
                incr depth -1
                if {$depth == 0} break
            }
            incr index
        }
        if {$depth != 0} { fail "unbalanced internal_power group in $path" }
        set position [expr {$index + 1}]
        incr removed
    }
    append result [string range $text $position end]
    return [list $result $removed]
}

if {$argc != 2} { fail "usage: tclsh memset.tcl KIT_DIR OUT_DIR" }
lassign $argv kit out

set lef_files [lsort [glob -nocomplain -directory $kit/lef fakeram*.lef fakeregfile*.lef]]
set lib_files [lsort [glob -nocomplain -directory $kit/lib/NLDM fakeram*.lib fakeregfile*.lib]]
if {![llength $lef_files] || ![llength $lib_files]} { fail "no memory views under $kit" }

file delete -force $out
file mkdir $out/lef $out/lib

# LEF views, copied unchanged
set kept 0
foreach path $lef_files {
    set name [file tail $path]
    if {[withdrawn $name]} continue
    file copy $path $out/lef/$name
    incr kept
}

# Liberty views: timing kept, placeholder power tables and leakage left out
foreach path $lib_files {
    set name [file tail $path]
    if {[withdrawn $name]} continue
    set text [read_text $path]
    set timing_before [regexp -all {\ytiming\s*\(} $text]
    lassign [strip_internal_power $text $path] text removed
    if {[regexp {internal_power} $text]} { fail "internal_power left in $name" }
    set leakage [regsub -all {\ycell_leakage_power\s*:\s*[0-9.eE+-]+\s*;} $text {cell_leakage_power : 0.0;} text]
    if {$leakage == 0} { fail "no cell_leakage_power in $name" }
    if {[regexp {\ycell_leakage_power\s*:\s*[0-9.eE+-]*[1-9]} $text]} { fail "leakage left in $name" }
    if {[regexp -all {\ytiming\s*\(} $text] != $timing_before || $timing_before == 0} {
        fail "timing groups of $name changed"
    }
    if {[regexp -all "\{" $text] != [regexp -all "\}" $text]} { fail "unbalanced braces in $name" }
    write_text $out/lib/$name $text
    puts "memset: $name, $removed power tables and the leakage removed, $timing_before timing groups kept"
    incr kept
}

# Required views
foreach view {lef/fakeram_256x64.lef lib/fakeram_256x64.lib lef/fakeregfile_128x64.lef lib/fakeregfile_128x64.lib} {
    if {![file exists $out/$view]} { fail "$view missing from the kit" }
}
if {[llength [glob -nocomplain -directory $out -types f */fakeram_256x128*]]} { fail "withdrawn view copied" }

puts "memset: $kept views in $out"
