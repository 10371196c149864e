# ============================================================================
# pins.tcl : lane pin regions
# ============================================================================
# Regions for the flow's pin step, which runs after global placement without
# pins and places each pin within its region by wire length.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
set middle [expr {$height / 2.0}]

proc ::ports {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    if {![llength $names]} { error "pins: no port matches $patterns" }
    return $names
}

# ----------------------------------------------------------------------------
# West edge
# ----------------------------------------------------------------------------
# The broadcast feeds the payload buffer in the north-west corner. Copy
# requests, table access and the returns serve the segment-list row in the
# south. Clock, reset and test sit between them.
set_io_pin_constraint -region left:[expr {$middle + 4.0}]-[expr {$height - 1.0}] \
    -pin_names [::ports {bc_valid bc_addr* bc_data*}]
set_io_pin_constraint -region left:[expr {$middle - 4.0}]-[expr {$middle + 4.0}] \
    -pin_names [::ports {clk rst_n scan_en test_mode scan_in* scan_out*}]
set_io_pin_constraint -region left:1.0-[expr {$middle - 4.0}] \
    -pin_names [::ports {cq_* rl_* ta_* ev_*}]

# ----------------------------------------------------------------------------
# East edge
# ----------------------------------------------------------------------------
# Egress byte lanes in order from south to north over the whole height, each
# byte with its keep bit; the control bits sit in the middle.
set lanes 32
set pitch [expr {($height - 2.0) / $lanes}]
for {set byte 0} {$byte < $lanes} {incr byte} {
    set bottom [expr {1.0 + $byte * $pitch}]
    set names {}
    for {set bit [expr {8 * $byte}]} {$bit < 8 * ($byte + 1)} {incr bit} {
        lappend names "m_axis_tdata\[$bit\]"
    }
    lappend names "m_axis_tkeep\[$byte\]"
    if {$byte == $lanes / 2} {
        lappend names m_axis_tlast m_axis_tvalid m_axis_tready
    }
    set_io_pin_constraint -region right:$bottom-[expr {$bottom + $pitch}] -pin_names $names
}
