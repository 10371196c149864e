# ============================================================================
# floorplan_broken_lane.tcl : placed lane off its floorplan and scan targets
# ============================================================================
read_db $::env(CASE_IN)
set block [ord::get_db_block]

# A segment-list memory turned the wrong way
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        $inst setPlacementStatus PLACED
        $inst setOrient MX
        $inst setPlacementStatus FIRM
        break
    }
}

# An egress pin moved to the north edge
set die [$block getDieArea]
set pin [lindex [[$block findBTerm m_axis_tvalid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 100000 [expr {[$die yMax] - 84}] 100024 [$die yMax]

# A broken scan chain
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
        break
    }
}
write_db $::env(CASE_OUT)
