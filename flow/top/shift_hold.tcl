# wab_top hold repair in shift mode

source [file join [file dirname [info script]] corners.tcl]
read_db $build/cts.odb

# Read the shift constraints alone
# Both clock pins carry the one shift clock here, so the register port's
# crossings, which func leaves without a hold check, are timed as synchronous.
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_by_extraction_rules $platform/rcx_patterns.rules
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M4-M7
set_propagated_clock [all_clocks]

estimate_parasitics -placement

# Repair hold at both corners
foreach corner {ss ff} {
    puts [format "shift hold: %s before repair, worst hold %.1f ps, hold tns %.1f ps" $corner \
        [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_hold_at_misses $::env(HOLD_MARGIN) $::env(HOLD_BUFFER_PERCENT)
set_dont_use [get_lib_cells $::env(HOLD_CELLS)]

# Keep the new hold buffers through the func repairs of later stages
# Func has no hold check on the register port's crossings, and its setup
# repair after global routing took these buffers out again in top-11.
set held 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        $inst setDoNotTouch 1
        incr held
    }
}
puts "shift hold: $held new buffers kept from later repair"
detailed_placement
check_placement -verbose
estimate_parasitics -placement
foreach corner {ss ff} {
    puts [format "shift hold: %s after repair, wns %.1f ps, worst hold %.1f ps, hold tns %.1f ps" $corner \
        [worst_slack -max -scene $corner] [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}

# Save over the clock tree stage
write_db $build/cts.odb
write_def $build/cts.def
