# ============================================================================
# slvt_swapped.tcl : placed lane with 40% of its cells in SLVT
# ============================================================================
read_db $::env(CASE_IN)
set db [ord::get_db]

set count   0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[incr count] % 5 >= 2} continue
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_[LR]$} $name {_ASAP7_75t_SL} twin]} continue
    set master [$db findMaster $twin]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
        incr swapped
    }
}
puts "slvt_swapped: $swapped instances swapped"
write_db $::env(CASE_OUT)
