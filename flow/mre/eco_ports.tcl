# ============================================================================
# eco_ports.tcl : flavour repair of output ports and slew, routed top
# ============================================================================
# Runs after eco.tcl, whose endpoint walk starts from register pins only, in
# a session of its own on the same filled database and extracted wires. The
# drivers on a failing output port's path and the drivers of pins over the
# slew limit go one flavour faster, and the swaps join 6_eco_swaps.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set block  [ord::get_db_block]
set swaps  $::env(RESULTS_DIR)/6_eco_swaps.tcl
set margin $::env(ECO_SETUP_MARGIN)

set original [dict create]
foreach inst [$block getInsts] {
    dict set original [$inst getName] [[$inst getMaster] getName]
}
source $swaps

# The swaps leave the wires as extracted
foreach corner [sta::scenes] {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_routed.spef
}
set_propagated_clock [all_clocks]

proc ::faster_flavour {master} {
    foreach {flavour next} {_R _L _L _SL} {
        if {[string match *75t$flavour $master]} {
            set other [string range $master 0 end-[string length $flavour]]$next
            if {[[ord::get_db] findMaster $other] ne "NULL"} {
                return $other
            }
        }
    }
    return ""
}

proc ::net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# One flavour faster, kept while the judged slack rises and hold holds
proc ::try_faster {inst judge} {
    set master [[$inst getMaster] getName]
    set other  [::faster_flavour $master]
    if {$other eq "" || ![[$inst getMaster] isCore]} {
        return 0
    }
    set before [uplevel #0 $judge]
    replace_cell [$inst getName] $other
    if {[uplevel #0 $judge] <= $before || [worst_slack -min] < 0} {
        replace_cell [$inst getName] $master
        return 0
    }
    return 1
}

puts "eco_ports: before repair"
report_worst_slack -max
report_worst_slack -min
report_checks -to [all_outputs] -format end -group_path_count 4

# ----------------------------------------------------------------------------
# Output ports: the drivers back from each failing port
# ----------------------------------------------------------------------------
set faster 0
foreach port [get_ports -quiet * -filter "direction == output"] {
    set name [get_full_name $port]
    if {[get_property $port slack_max] >= $margin} continue
    set net [[$block findBTerm $name] getNet]
    set judge [list get_property [get_ports $name] slack_max]
    for {set step 0} {$step < 8 && $net ne "NULL"} {incr step} {
        set driver [::net_driver $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        incr faster [::try_faster $inst $judge]
        if {[$inst findITerm A] eq "NULL"} break
        set net [[$inst findITerm A] getNet]
    }
}
puts "eco_ports: $faster cells set to a faster flavour for output ports"

# ----------------------------------------------------------------------------
# Slew: the drivers of pins over the limit
# ----------------------------------------------------------------------------
sta::with_output_to_variable text {
    report_check_types -max_slew -violators -format end
}
set faster 0
foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} continue
    set driver [::net_driver [[sta::sta_to_db_pin $pin] getNet]]
    if {$driver eq ""} continue
    set judge [list get_property [get_pins $pin_name] slew_max]
    set before [get_property $pin slew_max]
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    set other  [::faster_flavour $master]
    if {$other eq "" || ![[$inst getMaster] isCore]} continue
    replace_cell [$inst getName] $other
    if {[get_property [get_pins $pin_name] slew_max] >= $before || [worst_slack -min] < 0} {
        replace_cell [$inst getName] $master
    } else {
        incr faster
    }
}
puts "eco_ports: $faster drivers set to a faster flavour for slew"

puts "eco_ports: after repair"
report_worst_slack -max
report_worst_slack -min
report_checks -to [all_outputs] -format end -group_path_count 4
report_check_types -max_slew -violators -format end

# ----------------------------------------------------------------------------
# Swaps for the final report
# ----------------------------------------------------------------------------
set channel [open $swaps w]
puts $channel "# Written by flow/common/eco.tcl and flow/mre/eco_ports.tcl: threshold-voltage swaps of the routed database"
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict get $original [$inst getName]] ne $master} {
        puts $channel [list replace_cell [$inst getName] $master]
    }
}
close $channel
