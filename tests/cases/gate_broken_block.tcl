# ============================================================================
# gate_broken_block.tcl : placed lane with a loose memory and supply
# ============================================================================
read_db $::env(CASE_IN)
set block [ord::get_db_block]

# A memory left free and turned on its side
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        break
    }
}

# One register off its supply
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        break
    }
}
write_db $::env(CASE_OUT)
