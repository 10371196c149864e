# ============================================================================
# check_slvt.tcl : SLVT share of one level's instances
# ============================================================================
# Run as openroad -exit -no_init scripts/check_slvt.tcl with CHECK_ODB the
# placed or final database. The share is of the placed instances, fill,
# decap and tap cells aside, as the design's size counts them. A hardened
# block counts as one instance, since every level is judged on its own.

set limit_percent 35.0

if {![info exists ::env(CHECK_ODB)] || ![file readable $::env(CHECK_ODB)]} {
    error "check_slvt: no readable database in CHECK_ODB"
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "check_slvt: $::env(CHECK_ODB) holds no block"
}

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------
set instances 0
set cells     0
set slvt      0
set unplaced  0
set physical  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        incr physical
        continue
    }
    incr instances
    if {[$master isCore]} {
        incr cells
    }
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        incr unplaced
    }
}
if {!$instances} {
    error "check_slvt: [$block getName] has no instances"
}
if {$unplaced} {
    error "check_slvt: $unplaced instances are not placed"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set percent [expr {100.0 * $slvt / $instances}]
puts [format "check_slvt: %s, %d SLVT of %d instances (%.1f%%), limit %.0f%%, %d fill, decap and tap cells aside" \
          [$block getName] $slvt $instances $percent $limit_percent $physical]
puts [format "check_slvt: %d standard cells, %.1f%% of them SLVT" $cells [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]]
if {$percent > $limit_percent} {
    error [format "check_slvt: SLVT is %.1f%% of instances, above %.0f%%" $percent $limit_percent]
}
puts "check_slvt: PASS"
