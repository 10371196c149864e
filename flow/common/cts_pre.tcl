# ============================================================================
# cts_pre.tcl : memory clock pins off the tree builder
# ============================================================================
# The tree builder puts memories on a macro tree of their own, which clocks
# them well ahead of the registers. Their clock pins are disconnected here
# and hung on the register tree once it is built.

set block [ord::get_db_block]
set held  {}
foreach inst [$block getInsts] {
    if {![string match fake* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {$pin_name ni {clk rclk wclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend held [list [$inst getName] $pin_name [$net getName]]
        $iterm disconnect
    }
}

set channel [open $::env(RESULTS_DIR)/memory_clock_pins.txt w]
puts $channel [join $held \n]
close $channel
puts "cts_pre: [llength $held] memory clock pins held back"

# The platform estimates clock wires at 51 ohm/um, where M5 has 19
set_wire_rc -clock -layer M5
