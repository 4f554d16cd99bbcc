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
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M4-M7
set_propagated_clock [all_clocks]

# Widen hold on the crossings from clk to reg_clk
# The estimate puts the wire-heavy clk tree about 60 ps later against the
# buffer-heavy reg_clk tree than sign-off's extraction does, so a crossing
# that the estimate finds level is late on its reg_clk side at sign-off.
set_clock_uncertainty -hold -from [get_clocks clk] -to [get_clocks reg_clk] \
    [expr {10 + $::env(SHIFT_CROSSING_MARGIN)}]

# Widen hold from reg_clk to clk
# The register port's inputs reach clk registers only in this mode, and the
# clk tree reads about 12 ps later at FF after routing than the estimate here.
# The same paths carry the register reads in func, within a 1 ns budget, so
# the margin stays small.
set_clock_uncertainty -hold -from [get_clocks reg_clk] -to [get_clocks clk] \
    [expr {10 + $::env(SHIFT_REGISTER_MARGIN)}]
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
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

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
