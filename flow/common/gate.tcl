# ============================================================================
# gate.tcl : constraints, macros and supplies of a placed block
# ============================================================================
# Run through the flow's own environment (make run RUN_SCRIPT=...), with
# GATE_ODB the database, GATE_SDC the constraints of one mode as sign-off
# reads them and GATE_ENDPOINTS 1 where endpoints are judged. Any finding
# fails the run.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(GATE_ODB)

set block    [ord::get_db_block]
set findings {}

# ----------------------------------------------------------------------------
# Constraints: every name matches, every endpoint is constrained
# ----------------------------------------------------------------------------
# Sign-off reads the modes without the flow's own switch
unset -nocomplain ::env(SCAN_FREE)

set ::gate_unmatched {}
proc ::sta::sta_warn {id message} {
    if {[regexp {not found|no valid objects} $message]} {
        lappend ::gate_unmatched "STA-$id $message"
    }
    utl::warn STA $id $message
}
read_sdc $::env(GATE_SDC)
foreach message $::gate_unmatched {
    lappend findings "constraint matches nothing: $message"
}

utl::redirectStringBegin
check_setup -verbose -no_clock -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks
set setup_report [string trim [utl::redirectStringEnd]]
foreach line [split $setup_report \n] {
    if {[string match Warning* [string trim $line]]} {
        lappend findings "check_setup: [string trim $line]"
    }
}

# OpenSTA passes no edge through a clock gate whose test enable is held at
# 1, as scan_en is in shift mode, so every register behind a gate and the
# chain after it would show as unconstrained. Endpoints are judged in the
# modes that hold no clock gate open, which GATE_ENDPOINTS names.
if {$::env(GATE_ENDPOINTS)} {
    utl::redirectStringBegin
    check_setup -verbose -unconstrained_endpoints
    set endpoint_report [string trim [utl::redirectStringEnd]]
    set unconstrained {}
    foreach line [split $endpoint_report \n] {
        set line [string trim $line]
        if {$line ne "" && ![string match Warning* $line]} {
            lappend unconstrained $line
        }
    }
    if {[llength $unconstrained]} {
        lappend findings "[llength $unconstrained] unconstrained endpoints, first [lrange $unconstrained 0 9]"
    }
}

# ----------------------------------------------------------------------------
# Macros: fixed, inside the core, unrotated, apart
# ----------------------------------------------------------------------------
set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend findings "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        lappend findings "macro $name is rotated ([$inst getOrient])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend findings "macro $name lies outside the core"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend findings "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

# ----------------------------------------------------------------------------
# Supplies: every supply pin on its net, every net on the grid
# ----------------------------------------------------------------------------
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {[incr open_supplies] <= 10} {
                lappend findings "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$open_supplies > 10} {
    lappend findings "[expr {$open_supplies - 10}] more supply pins are not connected"
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    if {[llength [$net getSWires]] == 0} {
        lappend findings "supply net [$net getName] has no grid"
    }
    if {[catch {check_power_grid -net [$net getName]} message]} {
        lappend findings "supply net [$net getName]: $message"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
foreach finding [lrange $findings 0 39] {
    puts "gate: $finding"
}
if {[llength $findings] > 40} {
    puts "gate: and [expr {[llength $findings] - 40}] more"
}
if {[llength $findings]} {
    error "gate: [llength $findings] findings on [file tail $::env(GATE_ODB)] with [file tail $::env(GATE_SDC)]"
}
puts "gate: [file tail $::env(GATE_ODB)] with [file tail $::env(GATE_SDC)] is clean"
