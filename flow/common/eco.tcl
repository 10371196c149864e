# ============================================================================
# eco.tcl : threshold-voltage repair of the routed database
# ============================================================================
# Run in a session of its own on the filled database. Setup and hold are
# repaired against the extracted wires by threshold-voltage swaps alone, and
# the swaps are written to 6_eco_swaps.tcl, which the final report applies.
# Extraction rewrites the database's wires, which then lost five M2 shapes in
# the GDS, so the final report starts from the database as routed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

# ----------------------------------------------------------------------------
# Extracted parasitics at both corners
# ----------------------------------------------------------------------------
set spef $::env(RESULTS_DIR)/6_eco_routed.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]

puts "eco: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Flavours and wires
# ----------------------------------------------------------------------------
# repair_timing crashed here unless the incremental global router ran, and
# with it 59 nets of the swapped cells came out open at sign-off. The swaps
# are therefore made cell by cell with replace_cell, and the wires counted.
proc ::eco_flavour {master step} {
    set order {_R _L _SL}
    foreach flavour $order {
        if {[string match *75t$flavour $master]} {
            set index [expr {[lsearch $order $flavour] + $step}]
            if {$index < 0 || $index >= [llength $order]} { return "" }
            set other [string range $master 0 end-[string length $flavour]][lindex $order $index]
            if {[[ord::get_db] findMaster $other] eq "NULL"} { return "" }
            return $other
        }
    }
    return ""
}

proc ::eco_driver {pin} {
    set net [$pin getNet]
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc ::eco_routed {block} {
    set routed 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr routed }
    }
    return $routed
}

set block  [ord::get_db_block]
set routed [::eco_routed $block]
set before   [dict create]
set original [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict set before [$inst getName] [list [$inst getLocation] [$master getWidth] [$master getHeight]]
    dict set original [$inst getName] [$master getName]
}
set margin $::env(ECO_SETUP_MARGIN)

# Swaps of an earlier session, such as the top's clock balance
if {[info exists ::env(ECO_EARLIER_SWAPS)]} {
    source $::env(RESULTS_DIR)/$::env(ECO_EARLIER_SWAPS)
}

# Memory leaf buffers in SLVT. Placed across a supply strap, a few um from
# the memory, they clocked L7's memories late enough at FF that three memory
# inputs missed hold by up to 4 ps, with the gates between already in RVT.
foreach inst [$block getInsts] {
    if {![string match clkbuf_memory_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {[string match *_L $master]} {
        replace_cell [$inst getName] [string range $master 0 end-1]SL
    }
}

# ----------------------------------------------------------------------------
# Setup: faster flavours along the failing paths
# ----------------------------------------------------------------------------
# From each failing endpoint back along the input of least setup slack, each
# cell goes one flavour faster while that raises the endpoint's slack and
# leaves the hold slack through the cell at or above zero.
set endpoints {}
foreach path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 500 -endpoint_path_count 1] {
    lappend endpoints [get_full_name [[$path_end path] pin]]
}
set faster 0
foreach endpoint $endpoints {
    set pins [get_pins -quiet $endpoint]
    if {![llength $pins]} continue
    set pin [sta::sta_to_db_pin $pins]
    set step 0
    while {$pin ne "" && $step < 16 && [get_property [get_pins $endpoint] slack_max] < $margin} {
        set driver [::eco_driver $pin]
        if {$driver eq ""} break
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![[$inst getMaster] isCore]} break
        set other [::eco_flavour $master 1]
        if {$other ne ""} {
            set setup_before [get_property [get_pins $endpoint] slack_max]
            replace_cell [$inst getName] $other
            set output [get_pins [$inst getName]/[[$driver getMTerm] getName]]
            if {[get_property [get_pins $endpoint] slack_max] <= $setup_before || [get_property $output slack_min] < 0} {
                replace_cell [$inst getName] $master
            } else {
                incr faster
                continue
            }
        }
        if {[$inst findITerm CLK] ne "NULL"} break

        # Input of least setup slack
        set pin ""
        set worst ""
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
            set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set pin $iterm
            }
        }
        incr step
    }
}
puts "eco: $faster cells set to a faster flavour for setup"

# ----------------------------------------------------------------------------
# Hold: slower flavours on the drivers of the failing endpoints
# ----------------------------------------------------------------------------
# Each step goes one flavour slower (SL, L, R) on the endpoint's driver, then
# on the gates before it, and stops after a register or clock gate. A swap is
# kept only while the setup slack through the cell stays at or above the
# margin and the design's worst setup slack does not fall.
set swapped 0
# Endpoints by name, since a swap invalidates the timer's path objects
set endpoints {}
foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
    lappend endpoints [get_full_name [[$path_end path] pin]]
}
foreach endpoint $endpoints {
    set pins [get_pins -quiet $endpoint]
    if {![llength $pins]} continue
    set pin [sta::sta_to_db_pin $pins]
    set step 0
    while {$pin ne "" && $step < 4 && [get_property [get_pins $endpoint] slack_min] < 0} {
        set driver [::eco_driver $pin]
        if {$driver eq ""} break
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![[$inst getMaster] isCore]} break
        set slower [::eco_flavour $master -1]
        if {$slower ne ""} {
            set hold_before  [get_property [get_pins $endpoint] slack_min]
            set setup_before [worst_slack -max]
            replace_cell [$inst getName] $slower
            set output [get_pins [$inst getName]/[[$driver getMTerm] getName]]
            if {[get_property $output slack_max] < $margin || [worst_slack -max] < $setup_before ||
                [get_property [get_pins $endpoint] slack_min] <= $hold_before} {
                replace_cell [$inst getName] $master
            } else {
                incr swapped
                continue
            }
        }
        if {[$inst findITerm CLK] ne "NULL"} break
        set pin ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                set pin $iterm
                break
            }
        }
        incr step
    }
}
puts "eco: $swapped cells set to a slower flavour for hold"

# The wires are unchanged, so the extracted parasitics stand
foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
}

# ----------------------------------------------------------------------------
# Nothing added, moved or resized, and every wire kept
# ----------------------------------------------------------------------------
set changed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set now [list [$inst getLocation] [$master getWidth] [$master getHeight]]
    if {![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] ne $now} {
        puts "eco: [$inst getName] was added, moved or resized"
        incr changed
    }
}
if {$changed || [dict size $before] != [llength [$block getInsts]]} {
    error "eco: the repair changed the placement, so the routing no longer fits it"
}
if {[::eco_routed $block] != $routed} {
    error "eco: [expr {$routed - [::eco_routed $block]}] nets lost their wires"
}

puts "eco: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Swaps for the final report
# ----------------------------------------------------------------------------
set channel [open $::env(RESULTS_DIR)/6_eco_swaps.tcl w]
puts $channel "# Written by flow/common/eco.tcl: threshold-voltage swaps of the routed database"
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict get $original [$inst getName]] ne $master} {
        puts $channel [list replace_cell [$inst getName] $master]
    }
}
close $channel
