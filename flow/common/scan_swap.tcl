# ============================================================================
# scan_swap.tcl : replace flops by scan flops
# ============================================================================
# scan_replace fails on ASAP7, so each DFFHQN is rebuilt here as the SDFH of
# the same drive and threshold, under its own name. SE goes to scan_en and SI
# is left open for the stitch after global placement.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_swap: no net scan_en"
}

set swapped 0
set kept    {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]

    # Reset synchronisers keep their asynchronous-reset cells
    if {[string match DFFASRHQN* $master_name]} {
        lappend kept [$inst getName]
        continue
    }
    if {[regexp {^(DFFL|DFFH|DHL|DLL|SDFL)} $master_name] && ![string match DFFHQN* $master_name]} {
        error "scan_swap: [$inst getName] is a $master_name, which has no scan equivalent"
    }
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive threshold]} continue

    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$threshold]
    if {$scan_master eq "NULL"} {
        error "scan_swap: no SDFHx${drive}_ASAP7_75t_$threshold"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

if {$swapped == 0} {
    error "scan_swap: no flop found"
}
puts "scan_swap: $swapped flops swapped, [llength $kept] reset synchroniser flops kept"
