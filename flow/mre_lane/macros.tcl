# ============================================================================
# macros.tcl : lane macro placement
# ============================================================================
# Segment-list words go along the south edge and payload slices along the
# north edge, each as facing pairs around a 10 um channel. The east end
# stays free for the rotator and the egress registers: 64 um at 52%, where
# the first cut had 80.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set site  [expr {round(0.054 * $dbu)}]

set core_left   [$core xMin]
set core_bottom [$core yMin]
set core_right  [$core xMax]
set core_top    [$core yMax]

# ----------------------------------------------------------------------------
# Macros by query, in name order
# ----------------------------------------------------------------------------
set segment_words  {}
set payload_slices {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    switch [[$inst getMaster] getName] {
        fakeram_256x64     { lappend segment_words  $inst }
        fakeregfile_128x64 { lappend payload_slices $inst }
    }
}
if {[llength $segment_words] != 6 || [llength $payload_slices] != 4} {
    error "macros: expected 6 fakeram_256x64 and 4 fakeregfile_128x64, found [llength $segment_words] and [llength $payload_slices]"
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
set west_margin [expr {round(15.0 * $dbu)}]
set channel     [expr {round(10.0 * $dbu)}]
set mouth_depth [expr {round(3.0 * $dbu)}]
set rotator     [expr {round(60.0 * $dbu)}]

# Snap to the site grid from the core's west edge
proc ::snap_site {x} {
    upvar 1 core_left left site site
    return [expr {$left + (($x - $left + $site - 1) / $site) * $site}]
}

# ----------------------------------------------------------------------------
# Facing pairs: the west macro mirrored so that both pin edges face the channel
# ----------------------------------------------------------------------------
proc ::place_pairs {macros x0 y0 flush} {
    upvar 1 channel channel mouth_depth mouth_depth block block core_left core_left site site
    set x $x0
    set mouths {}
    foreach {west east} $macros {
        set width  [[$west getMaster] getWidth]
        set height [[$west getMaster] getHeight]
        set y [expr {$flush eq "south" ? $y0 : $y0 - $height}]

        $west setOrient MY
        $west setLocation $x $y
        $west setPlacementStatus FIRM

        set east_x [::snap_site [expr {$x + $width + $channel}]]
        $east setOrient R0
        $east setLocation $east_x $y
        $east setPlacementStatus FIRM

        # Soft blockage over the open end of the channel
        if {$flush eq "south"} {
            set mouth_bottom [expr {$y + $height - $mouth_depth}]
            set mouth_top    [expr {$y + $height + $mouth_depth}]
        } else {
            set mouth_bottom [expr {$y - $mouth_depth}]
            set mouth_top    [expr {$y + $mouth_depth}]
        }
        set blockage [odb::dbBlockage_create $block [expr {$x + $width}] $mouth_bottom $east_x $mouth_top]
        $blockage setSoft
        lappend mouths [list [expr {$x + $width}] $mouth_bottom $east_x $mouth_top]

        set x [::snap_site [expr {$east_x + [[$east getMaster] getWidth]}]]
    }
    return $x
}

set segment_x [::snap_site [expr {$core_left + $west_margin}]]
set segment_end [::place_pairs $segment_words $segment_x $core_bottom south]
set payload_end [::place_pairs $payload_slices $segment_x $core_top north]

if {$core_right - $segment_end < $rotator || $core_right - $payload_end < $rotator} {
    error "macros: the east [expr {$rotator / $dbu}] um are not free of macros"
}

foreach inst [concat $segment_words $payload_slices] {
    lassign [$inst getLocation] x y
    puts [format "macros: %-40s %-20s %-2s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
        [$inst getOrient] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
