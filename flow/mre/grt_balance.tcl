# ============================================================================
# grt_balance.tcl : lane clock chains balanced flat at global routing
# ============================================================================
# A session of its own at the end of the tree stage, on 4_cts.odb, which it
# writes back. The tree step set each lane's chain on placement estimates
# and the lane's view. Here the top is routed globally, its estimated
# parasitics and netlist go to a flat session (balance_flat.tcl) with the
# lanes' own routed netlist and parasitics, and each chain gains or loses
# buffers until the lane's registers come nearest the top's boundary
# registers. The flow's global route and its repair follow, and the routed
# balance (flavour steps) finishes the job. Inside the flow's global-route
# step, the same edits left its repair with inconsistent parasitics
# (EST-0104).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set here  [file dirname [file normalize [info script]]]
source [file join $here lane_chain.tcl]

pin_access
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
set_propagated_clock [all_clocks]
file delete $::env(RESULTS_DIR)/5_0_balance.spef $::env(RESULTS_DIR)/5_0_balance_slow.spef \
    $::env(RESULTS_DIR)/5_0_balance_fast.spef
estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_0_balance.spef
write_verilog $::env(RESULTS_DIR)/5_0_balance.v
# With several corners the estimate writes a file for each; SS is judged
set spef $::env(RESULTS_DIR)/5_0_balance_slow.spef
if {![file exists $spef]} {
    set spef $::env(RESULTS_DIR)/5_0_balance.spef
}

set offsets_file $::env(RESULTS_DIR)/5_0_balance_offsets.txt
file delete $offsets_file
exec env BALANCE_TOP_NETLIST=$::env(RESULTS_DIR)/5_0_balance.v BALANCE_TOP_SPEF=$spef \
    BALANCE_LANE_NETLIST=$::env(BALANCE_LANE_NETLIST) BALANCE_LANE_SPEF=$::env(BALANCE_LANE_SPEF) \
    BALANCE_OFFSETS=$offsets_file \
    sta -no_init -exit -threads $::env(NUM_CORES) [file join $here balance_flat.tcl] \
    > $::env(LOG_DIR)/5_0_balance_flat.log 2>@1
set offsets [dict create]
set channel [open $offsets_file r]
foreach line [split [read $channel] \n] {
    if {[regexp {^(u_lane\d) (-?[0-9.]+)$} $line -> lane offset]} {
        dict set offsets $lane $offset
    } elseif {$line ne "" && ![string match #* $line]} {
        error "grt_balance: unread line in $offsets_file: $line"
    }
}
close $channel
if {[dict size $offsets] != 4} {
    error "grt_balance: [dict size $offsets] lane offsets in $offsets_file"
}

# Chain changes are judged by the change in the pin's arrival on placement
# estimates, which the tree step used too.
set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set added 0
set removed 0
dict for {lane offset} $offsets {
    set iterm [[$block findInst $lane] findITerm clk]
    estimate_parasitics -placement
    set start [get_property [get_pins $lane/clk] arrival_max_rise]
    set left  $offset
    while 1 {
        if {$left > 0} {
            ::chain_add $block $iterm $master
        } elseif {![::chain_remove $block $iterm]} {
            break
        }
        estimate_parasitics -placement
        set now [expr {$offset - ([get_property [get_pins $lane/clk] arrival_max_rise] - $start)}]
        if {abs($now) >= abs($left)} {
            # No nearer: the change is undone
            if {$left > 0} {
                ::chain_remove $block $iterm
            } else {
                ::chain_add $block $iterm $master
            }
            break
        }
        if {$left > 0} { incr added } else { incr removed }
        set left $now
        if {[llength [::chain_length $iterm]] > 12} {
            error "grt_balance: twelve buffers in front of $lane/clk left it early"
        }
    }
    puts [format "grt_balance: %s offset %+.1f ps flat, %+.1f ps left on estimates, chain of %d" \
        $lane $offset $left [llength [::chain_length $iterm]]]
}
puts "grt_balance: $added chain buffers added, $removed removed"
detailed_placement
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
