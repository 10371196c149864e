# ============================================================================
# outline.tcl : top outline from the lane abstract
# ============================================================================
# tclsh outline.tcl LANE_LEF prints the die, the core, the lanes' west edge
# and their south edges from north to south, all in um, for config.mk.
#
# The lanes stand along the east edge with a 3 um buffer strip east of them.
# Lane origins sit on a 0.192 um grid, so that lane pins on M4 and M6 meet
# the top's tracks. The die is 1.3 times taller than wide, and the top
# column takes the width that remains west of the lanes.

set site     0.054
set row      0.27
set grid     0.192
set margin_x 1.08
set margin_y 2.16
set channel  5.0
set strip    3.0
set aspect   1.3

proc up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}
proc down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

set channel_in [open [lindex $argv 0] r]
set text [read $channel_in]
close $channel_in
if {![regexp {MACRO\s+mre_lane\s.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $text -> lane_width lane_height]} {
    puts stderr "outline: no SIZE for mre_lane in [lindex $argv 0]"
    exit 1
}

# Lane stack, south to north
set pitch [up [expr {$lane_height + $channel}] $grid]
set lane_bottom [up $margin_y $grid]
set stack_top [expr {$lane_bottom + 3 * $pitch + $lane_height}]

# Core and die heights on whole rows
set core_y0 $margin_y
set core_y1 [expr {$core_y0 + [up [expr {$stack_top - $core_y0}] $row]}]
set die_height [expr {$core_y1 + $margin_y}]

# Width from the aspect ratio, on whole sites
set core_width [down [expr {$die_height / $aspect - 2 * $margin_x}] $site]
set core_x0 $margin_x
set core_x1 [expr {$core_x0 + $core_width}]
set die_width [expr {$core_x1 + $margin_x}]

set lane_x [expr {$core_x0 + [down [expr {$core_x1 - $strip - $lane_width - $core_x0}] $site]}]
if {$lane_x - $core_x0 < 30.0} {
    puts stderr "outline: the top column is only [expr {$lane_x - $core_x0}] um wide"
    exit 1
}

set lanes {}
for {set k 3} {$k >= 0} {incr k -1} {
    set lanes [linsert $lanes 0 [format %.3f [expr {$lane_bottom + (3 - $k) * $pitch}]]]
}

puts [format "%.3f %.3f %.3f %.3f  %.3f %.3f %.3f %.3f  %.3f  %s" \
    0 0 $die_width $die_height $core_x0 $core_y0 $core_x1 $core_y1 $lane_x [join $lanes " "]]
