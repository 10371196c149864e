# ============================================================================
# check_channels.tcl : plain channels between the stacked lanes
# ============================================================================
# Run as openroad -exit -no_init scripts/check_channels.tcl with CHECK_ODB
# the top's placed or final database.

set lane_master "mre_lane"
set lane_count  4
set channel_um  12.0

if {![info exists ::env(CHECK_ODB)] || ![file readable $::env(CHECK_ODB)]} {
    error "check_channels: no readable database in CHECK_ODB"
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "check_channels: $::env(CHECK_ODB) holds no block"
}
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Lanes, north first
# ----------------------------------------------------------------------------
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $lane_master} continue
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        error "check_channels: [$inst getName] is not placed"
    }
    lappend lanes [list [[$inst getBBox] yMin] $inst]
}
if {[llength $lanes] != $lane_count} {
    error "check_channels: [llength $lanes] instances of $lane_master, $lane_count expected"
}
set lanes [lmap entry [lsort -integer -decreasing -index 0 $lanes] { lindex $entry 1 }]

# ----------------------------------------------------------------------------
# Channels and the cells inside them
# ----------------------------------------------------------------------------
set misses {}
set channels {}
foreach north [lrange $lanes 0 end-1] south [lrange $lanes 1 end] {
    set upper [$north getBBox]
    set lower [$south getBBox]
    set x_min [expr {max([$upper xMin], [$lower xMin])}]
    set x_max [expr {min([$upper xMax], [$lower xMax])}]
    set y_min [$lower yMax]
    set y_max [$upper yMin]
    set pair  "[$north getName] and [$south getName]"
    if {$x_max <= $x_min} {
        error "check_channels: $pair are not stacked"
    }
    if {$y_max < $y_min} {
        error "check_channels: $pair overlap"
    }
    set width [expr {double($y_max - $y_min) / $dbu}]
    puts [format "check_channels: channel between %s is %.3f um" $pair $width]
    if {$width > $channel_um} {
        lappend misses [format "channel between %s is %.3f um, wider than %.0f um" $pair $width $channel_um]
    }
    lappend channels [list $pair $x_min $y_min $x_max $y_max]
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} continue
    set box [$inst getBBox]
    foreach channel $channels {
        lassign $channel pair x_min y_min x_max y_max
        if {[$box xMax] > $x_min && [$box xMin] < $x_max && [$box yMax] > $y_min && [$box yMin] < $y_max} {
            lappend misses "[$inst getName] ([[$inst getMaster] getName]) lies in the channel between $pair"
        }
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set shown 0
foreach miss $misses {
    if {[incr shown] > 20} break
    puts "check_channels: $miss"
}
if {[llength $misses]} {
    error "check_channels: [llength $misses] misses on [file tail $::env(CHECK_ODB)]"
}
puts "check_channels: PASS"
