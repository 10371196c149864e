# ============================================================================
# eco_split.tcl : routed nets over the slew limit split between clones
# ============================================================================
# Not part of the build or of CI. It ran as a stage of the 1.15 GHz lane's
# final step at commit 992d112 (make GRADE=1150 lane-final), between the fill
# and the repair against extracted wires, and was taken out of that step at
# c79bc4b: in each of three tries the incremental detailed route rerouted
# every net of the lane. The lane's routed slew is met without it, by repair
# to 60% of the slew limit (flow/mre_lane/g1150/place.mk).
#
# Run in a session of its own on the filled database, which it writes back.
# Timing repair left a few nets of 80 to 100 loads behind one buffer, whose
# routed slew breaks the Liberty limit of 320 ps. Each such net's loads are
# cut by location into groups of at most 40, and every group but the first
# gets a copy of the driver on the driver's own inputs, at the group's
# centre. Only the touched nets are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted parasitics at both corners
# ----------------------------------------------------------------------------
set spef $::env(RESULTS_DIR)/6_split.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Nets whose loads see more than the Liberty slew limit
# ----------------------------------------------------------------------------
set report $::env(REPORTS_DIR)/6_split_slew.rpt
report_check_types -max_slew -violators > $report
set channel [open $report r]
set nets [dict create]
while {[gets $channel line] >= 0} {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
    set net [[sta::sta_to_db_pin [get_pins [string map {\[ \\[ \] \\]} $pin_name]]] getNet]
    dict set nets [$net getName] $net
}
close $channel
puts "eco_split: [dict size $nets] nets over the slew limit"
if {![dict size $nets]} {
    exit 0
}

# ----------------------------------------------------------------------------
# Copies of each driver, a group of loads each
# ----------------------------------------------------------------------------
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set touched [dict create]
set group_size 40
dict for {name net} $nets {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $iterm $x $y]
        }
    }
    if {$driver eq "" || [llength $loads] <= $group_size} {
        error "eco_split: $name has no driver or only [llength $loads] loads"
    }
    set inst  [$driver getInst]
    set parts [expr {int(ceil([llength $loads] / double($group_size)))}]
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set size [expr {int(ceil([llength $sorted] / double($parts)))}]
    dict set touched $name $net
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            dict set touched [[$iterm getNet] getName] [$iterm getNet]
        }
    }
    for {set part 1} {$part < $parts} {incr part} {
        set group [lrange $sorted [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
        set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split$part"]
        set copy_net [odb::dbNet_create $block "${name}_split$part"]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
            }
        }
        [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
        foreach load $group {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $copy_net
        }
        set x [expr {round([::tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
        set y [expr {round([::tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        dict set touched [$copy_net getName] $copy_net
    }
    puts "eco_split: $name, [llength $loads] loads on [[$inst getMaster] getName], in $parts parts"
}

# Legal sites for the copies alone: every other cell is locked, since a
# moved neighbour would need wires that the incremental route leaves out
set locked {}
foreach inst [$block getInsts] {
    if {[string match *_split* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing of the touched nets, fill and supplies
# ----------------------------------------------------------------------------
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco_split: [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_split_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
if {![design_is_routed]} {
    error "eco_split: the design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
