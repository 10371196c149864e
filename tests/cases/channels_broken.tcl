# ============================================================================
# channels_broken.tcl : four stacked lanes, one channel wide, one filled
# ============================================================================
set kit $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $kit/asap7_tech_1x_201209.lef
read_lef $kit/asap7sc7p5t_28_R_1x_220121a.lef
set db   [ord::get_db]
set tech [$db getTech]

# Lane outline, as the abstract gives it
set lib  [odb::dbLib_create $db case_lanes $tech]
set lane [odb::dbMaster_create $lib mre_lane]
$lane setType BLOCK
$lane setWidth  211680
$lane setHeight 86400
$lane setFrozen

set chip  [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip mre]
$block setDieArea [odb::new_Rect 0 0 281394 380000]

# Channels of 5.184, 14.000 and 5.184 um from north to south
set y 288400
foreach name {u_lane0 u_lane1 u_lane2 u_lane3} gap {5184 14000 5184 0} {
    set inst [odb::dbInst_create $block $lane $name]
    $inst setLocation 65610 $y
    $inst setPlacementStatus FIRM
    set y [expr {$y - $gap - 86400}]
}

# A buffer left in the north channel
set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] stray_buffer]
$buffer setLocation 120000 [expr {288400 - 2700}]
$buffer setPlacementStatus PLACED

write_db $::env(CASE_OUT)
