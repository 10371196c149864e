# ============================================================================
# abstract.tcl : lane views for the top, one corner a session
# ============================================================================
# Run through the flow's environment with ABSTRACT_ODB, ABSTRACT_CORNER
# (slow, typical or fast), ABSTRACT_PROPAGATED and ABSTRACT_DIR. With several
# corners loaded the fast view would get the slow clock-to-output, so each
# corner has a session of its own.

source $::env(SCRIPTS_DIR)/util.tcl

set corner $::env(ABSTRACT_CORNER)
switch $corner {
    slow    { set libraries $::env(SLOW_LIB_FILES) }
    fast    { set libraries $::env(FAST_LIB_FILES) }
    typical { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
    default { error "abstract: unknown corner $corner" }
}
foreach library $libraries {
    read_liberty $library
}
read_db $::env(ABSTRACT_ODB)

# Views carry no driving cell, which the top's own constraints add
set ::mre_abstract 1
if {$::env(ABSTRACT_PROPAGATED)} {
    set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# A routed lane is read with its extracted parasitics
if {[info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne ""} {
    read_spef $::env(ABSTRACT_SPEF)
} else {
    estimate_parasitics -placement
}

# From a database with its tree, the block's insertion delay enters every arc
if {$::env(ABSTRACT_PROPAGATED)} {
    set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(ABSTRACT_DIR)
write_timing_model -library_name mre_lane_$corner -cell_name mre_lane $::env(ABSTRACT_DIR)/mre_lane_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/mre_lane.lef

    # Mean clock arrival at the lane's registers, without derates. The
    # view's max_clock_tree_path is its latest register, 34 ps after the
    # mean on the routed lane L8, and the top balances the mean against
    # its own registers.
    set sum   0.0
    set count 0
    foreach cell [get_cells -filter "ref_name =~ SDFH*" *] {
        set arrival [get_property [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] arrival_max_rise]
        if {$arrival eq ""} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    if {$count == 0} {
        error "abstract: no register clock arrival"
    }
    set channel [open $::env(ABSTRACT_DIR)/mre_lane_tree.txt w]
    puts $channel [format "mean_register_clock_arrival_ps %.2f registers %d" [expr {$sum / $count}] $count]
    close $channel
    puts [format "abstract: mean register clock arrival %.1f ps over %d registers" [expr {$sum / $count}] $count]

    # Scan chain lengths, which the top needs to balance its own chains.
    # A chain link may pass hold buffers, beside the flop's own loads.
    proc ::scan_next {net} {
        set nets [list $net]
        for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
            set further {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    if {[[$iterm getMTerm] getName] eq "SI"} {
                        return $inst
                    }
                    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                        lappend further [[$inst findITerm Y] getNet]
                    }
                }
            }
            set nets $further
        }
        return ""
    }
    set block  [ord::get_db_block]
    set counts {}
    foreach name [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
        if {![regexp {^scan_in\[(\d+)\]$} $name -> chain]} continue
        set flops 0
        set inst [::scan_next [[$block findBTerm $name] getNet]]
        while {$inst ne "" && $flops <= [llength [$block getInsts]]} {
            incr flops
            set inst [::scan_next [[$inst findITerm QN] getNet]]
        }
        if {$flops == 0} {
            error "abstract: chain $chain has no flop"
        }
        lappend counts $chain $flops
    }
    set channel [open $::env(ABSTRACT_DIR)/mre_lane_scan.txt w]
    puts $channel $counts
    close $channel
    puts "abstract: scan chains $counts"
}
puts "abstract: $corner view written"
