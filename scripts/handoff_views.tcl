# ============================================================================
# handoff_views.tcl : hand-off views of one level, one step
# ============================================================================
# Run through the flow's environment with HANDOFF_STEP (extract, liberty or
# sdc), HANDOFF_NAME, HANDOFF_ODB and HANDOFF_OUT, and the HANDOFF_CORNER,
# HANDOFF_MODE, HANDOFF_SDC, HANDOFF_SPEF and HANDOFF_BLOCKS that a step
# needs. Each session loads one corner, since with several loaded every
# view gets the slow clock-to-output.

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "handoff: $name is not set"
    }
    return $::env($name)
}

proc need_file {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        error "handoff: input $path is missing or empty"
    }
    return $path
}

set step [need HANDOFF_STEP]
set name [need HANDOFF_NAME]
set out  [need HANDOFF_OUT]
file mkdir $out

# ============================================================================
# Libraries of one corner
# ============================================================================
# The flow's corner lists, with the hardened blocks' views taken from this
# hand-off in place of the flow's copies
proc corner_libraries {corner} {
    switch $corner {
        slow    { set libraries $::env(SLOW_LIB_FILES) }
        fast    { set libraries $::env(FAST_LIB_FILES) }
        typical { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
        default { error "handoff: unknown corner $corner" }
    }
    set blocks {}
    if {[info exists ::env(HANDOFF_BLOCKS)]} {
        set blocks $::env(HANDOFF_BLOCKS)
    }
    set chosen {}
    foreach library $libraries {
        set taken 0
        foreach block $blocks {
            if {[string match "[file tail $block]_*.lib" [file tail $library]]} { set taken 1 }
        }
        if {!$taken} { lappend chosen $library }
    }
    foreach block $blocks {
        lappend chosen [need_file $block/[file tail $block]_$corner.lib]
    }
    return $chosen
}

# ============================================================================
# Physical-only masters
# ============================================================================
# Masters without a logic function: fill, taps, decaps, endcaps and antenna
# cells by their LEF class, and any master whose pins are all supplies.
# Tie cells drive a constant and stay in the logical netlist.
proc physical_only_masters {} {
    set found {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set physical 0
            foreach pattern {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP*} {
                if {[string match $pattern [$master getType]]} { set physical 1 }
            }
            set signals 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
            }
            if {$physical || $signals == 0} { lappend found [$master getName] }
        }
    }
    return $found
}

# ============================================================================
# Common load
# ============================================================================
proc load_corner {corner} {
    set libraries [corner_libraries $corner]
    puts "handoff: $corner corner, [llength $libraries] libraries, last [file tail [lindex $libraries end]]"
    foreach library $libraries {
        read_liberty $library
    }
    read_db [need_file [need HANDOFF_ODB]]
}

# The clock port's driving cell would enter every arc of a timing model,
# and again at the level above, so it is skipped where a model is written
proc skip_driving_cells {} {
    set ::mre_abstract 1
    set ::handoff_skipped_drives 0
    set body {incr ::handoff_skipped_drives}
    rename ::sta::set_driving_cell ::handoff_set_driving_cell
    proc ::sta::set_driving_cell {args} $body
    catch {rename ::set_driving_cell {}}
    proc ::set_driving_cell {args} $body
}

# Constraints of the routed layout in the form that sign-off reads, then its
# parasitics. The flow's make exports SCAN_FREE, with which the constraints
# free the scan enable and test mode for repair; no view carries that form.
proc read_constraints {sdc} {
    unset -nocomplain ::env(SCAN_FREE)
    puts "handoff: constraints read in sign-off form, SCAN_FREE unset"
    set ::clock_tree_built 1
    read_sdc [need_file $sdc]
    source $::env(PLATFORM_DIR)/setRC.tcl
    read_spef [need_file [need HANDOFF_SPEF]]
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Steps
# ============================================================================
switch $step {
    extract {
        read_db [need_file [need HANDOFF_ODB]]
        set physical [physical_only_masters]
        set count 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] in $physical} { incr count }
        }
        puts "handoff: $count physical-only instances of masters [lsort $physical]"
        write_verilog -remove_cells $physical $out/${name}.v
        write_verilog -include_pwr_gnd $out/${name}_physical.v

        # ASAP7 has one rule set, which serves the slow and fast corners
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $out/${name}.spef
    }
    liberty {
        set corner [need HANDOFF_CORNER]
        load_corner $corner
        skip_driving_cells
        read_constraints [need HANDOFF_SDC]
        puts "handoff: $::handoff_skipped_drives set_driving_cell commands skipped"
        set_clock_latency -source 0 [all_clocks]
        write_timing_model -library_name ${name}_$corner -cell_name $name $out/${name}_$corner.lib
        if {$corner eq "slow"} {
            write_abstract_lef -bloat_occupied_layers $out/${name}.lef
        }
    }
    sdc {
        set mode [need HANDOFF_MODE]
        load_corner slow
        read_constraints [need HANDOFF_SDC]
        write_sdc -no_timestamp $out/${name}.$mode.sdc
    }
    default {
        error "handoff: unknown step $step"
    }
}
puts "handoff: $name $step done"
