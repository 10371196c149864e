# ============================================================================
# pins.tcl : top pin regions
# ============================================================================
# Regions for the flow's pin step, which places each pin within its region
# by wire length after global placement without pins.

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
# Ingress, clock and reset: west edge between the table banks
# ----------------------------------------------------------------------------
set_io_pin_constraint -region left:[expr {$middle - 14.0}]-[expr {$middle + 14.0}] \
    -pin_names [::ports {clk rst_n s_axis_*}]

# ----------------------------------------------------------------------------
# APB and test: north edge over the top column
# ----------------------------------------------------------------------------
set_io_pin_constraint -region top:2.0-[expr {$::env(LANE_WEST) - 2.0}] \
    -pin_names [::ports {pclk presetn paddr* psel penable pwrite pwdata* prdata* pready pslverr
                          scan_en test_mode scan_in* scan_out*}]

# ----------------------------------------------------------------------------
# Egress k: east edge within lane k's span
# ----------------------------------------------------------------------------
foreach south $::env(LANE_SOUTH) k {0 1 2 3} {
    set lane [$block findInst u_lane$k]
    set lane_height [expr {double([[$lane getMaster] getHeight]) / $dbu}]
    set_io_pin_constraint -region right:[expr {$south + 1.0}]-[expr {$south + $lane_height - 1.0}] \
        -pin_names [::ports m${k}_axis_*]
}
