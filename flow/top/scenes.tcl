# wab_top timing of both modes at both corners

set platform $::env(PLATFORM_DIR)
set build $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports
source [file join [file dirname [info script]] lefs.tcl]
source $platform/liberty_suppressions.tcl
source $::env(LAYOUT_HOOKS)
source $::env(TOP_HOOKS)

# Read each corner's libraries, keeping their names for the scenes
# The SRAMs have one view, which both corners share.
proc read_libraries {files} {
    set names {}
    foreach file $files {
        if {![dict exists $::library_names $file]} {
            set before [lmap lib [get_libs *] { get_name $lib }]
            read_liberty $file
            dict set ::library_names $file [lmap lib [get_libs *] {
                if {[get_name $lib] in $before} { continue }
                get_name $lib
            }]
        }
        lappend names {*}[dict get $::library_names $file]
    }
    return $names
}
set library_names [dict create]
set slow [read_libraries $::env(LIB_FILES)]
set fast [read_libraries $::env(LIB_FILES_FF)]

# Time both modes at both corners
# Func holds scan_en low, as the sign-off does, since shift has scenes of its
# own here. Shift times the register port's crossings as synchronous, because
# one shift clock drives both clock pins.
set modes [dict create func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)]
proc read_modes {} {
    set ::clock_tree_built 1
    set ::scan_en_free 0
    dict for {mode file} $::modes {
        read_sdc -mode $mode $file
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode func
}

# Load the modes into the read layout, each at both corners
proc load_scenes {} {
    read_modes
    dict for {mode file} $::modes {
        define_scene ${mode}_ss -mode $mode -liberty $::slow
        define_scene ${mode}_ff -mode $mode -liberty $::fast
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_by_extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
    set_dont_use $::env(DONT_USE_CELLS)
    set_routing_layers -signal M2-M7 -clock M4-M7
}
set scenes {func_ss func_ff shift_ss shift_ff}

# Extract the routed wires and time every scene with them
proc read_extraction {name} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::build/$name.spef
    read_spef $::build/$name.spef
}

proc report_scenes {stage when} {
    foreach scene $::scenes {
        puts [format "%s: %-8s %s, wns %.1f ps, tns %.1f ps, worst hold %.1f ps, hold tns %.1f ps" $stage $scene $when \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
}


source [file join [file dirname [info script]] clock_figures.tcl]
