# ============================================================================
# gate_pre.tcl : clock gates off the tree builder
# ============================================================================
# The tree builder puts the clock gates on a macro tree of their own, which
# leaves the clock port by a separate wire. Paths between gated and free
# registers then share almost no clock buffer, so the 5% derate falls on
# nearly the whole insertion delay, and the delay buffers that balance the
# two trees are set on the placement estimate. Each gate on the core clock
# port's net is taken off here, and its gated net gets a tree as a clock
# of its own. gate_post.tcl hangs the gates on the register tree.
source [file join [file dirname [file normalize [info script]]] cts_pre.tcl]

set block     [ord::get_db_block]
set clock_net [[$block findBTerm $::env(GATE_CLOCK_PORT)] getNet]
set gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {[$clock_pin getNet] ne $clock_net} continue
    lappend gates [$inst getName]
    $clock_pin disconnect
}

# The gated nets' temporary clocks, one a gate
set index 0
foreach name $gates {
    set cell [get_cells $name]
    create_clock -name gate_$index -period 1000 [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]
    incr index
}

set channel [open $::env(RESULTS_DIR)/clock_gate_pins.txt w]
puts $channel [join $gates \n]
close $channel
puts "gate_pre: [llength $gates] clock gates on [$clock_net getName] held back, each gated net a clock of its own"
