# ============================================================================
# macros.tcl : lanes and replication-table placement
# ============================================================================
# Lanes 0 to 3 stand north to south along the east edge at the positions
# that outline.tcl derived. The replication-table banks sit against the west
# edge north and south of the ingress pins, with their pins facing east.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------
set lane_x [expr {round($::env(LANE_WEST) * $dbu)}]
set lanes  {}
foreach south $::env(LANE_SOUTH) k {0 1 2 3} {
    set lane [$block findInst u_lane$k]
    if {$lane eq "NULL"} { error "macros: no instance u_lane$k" }
    $lane setOrient R0
    $lane setLocation $lane_x [expr {round($south * $dbu)}]
    $lane setPlacementStatus FIRM
    lappend lanes $lane
}

# Channels between lanes, which the row halo leaves without rows or cells
for {set k 0} {$k < 3} {incr k} {
    set upper [[lindex $lanes $k] getBBox]
    set lower [[lindex $lanes [expr {$k + 1}]] getBBox]
    set channel [expr {double([$upper yMin] - [$lower yMax]) / $dbu}]
    if {$channel > 12.0 || $channel > 2 * $::env(MACRO_ROWS_HALO_Y)} {
        error "macros: channel below u_lane$k is $channel um, wider than 12 um or than its row halo"
    }
    puts [format "macros: channel below u_lane%d %.3f um" $k $channel]
}

# ----------------------------------------------------------------------------
# Replication table: bank 0 north and bank 1 south of the ingress pins
# ----------------------------------------------------------------------------
set table {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        lappend table [list [$inst getName] $inst]
    }
}
set table [lmap entry [lsort -index 0 $table] {lindex $entry 1}]
if {[llength $table] != 4} {
    error "macros: expected 4 fakeram_256x64, found [llength $table]"
}

# Word 0 of each bank lies next to the ingress gap. Rows on a 2.16 um grid
# keep the M4 pins on tracks.
set grid   [expr {round(2.16 * $dbu)}]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set gap    [expr {round(15.0 * $dbu)}]
set height [[[lindex $table 0] getMaster] getHeight]

# Stacked words stand a whole number of row steps apart, at least one step
# more than their height. Abutted, the upper word's lowest M4 pin lay 48 nm
# above the lower word's M4 obstruction, and its wire broke the spacing rule.
set lowest_pin $height
foreach mterm [[[lindex $table 0] getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set lowest_pin [expr {min($lowest_pin, [$box yMin])}]
        }
    }
}
set stack_pitch [expr {(($height + $grid + $grid - 1) / $grid) * $grid}]
puts [format "macros: replication-table words %.3f um apart, a gap of %.3f um under a pin %.3f um above the edge" \
    [expr {double($stack_pitch) / $dbu}] [expr {double($stack_pitch - $height) / $dbu}] \
    [expr {double($lowest_pin) / $dbu}]]

set north_base [expr {(($middle + $gap + $grid - 1) / $grid) * $grid}]
set south_top  [expr {(($middle - $gap) / $grid) * $grid}]
set places [list \
    $north_base \
    [expr {$north_base + $stack_pitch}] \
    [expr {$south_top - $height}] \
    [expr {$south_top - $height - $stack_pitch}]]

foreach inst $table y $places {
    $inst setOrient MY
    $inst setLocation [$core xMin] $y
    $inst setPlacementStatus FIRM
}

foreach inst [concat $lanes $table] {
    lassign [$inst getLocation] x y
    puts [format "macros: %-32s %-16s %-2s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
        [$inst getOrient] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
