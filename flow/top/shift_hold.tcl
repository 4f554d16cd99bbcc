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
# The register port's inputs reach clk registers only in this mode, and
# missed hold by 10 ps at FF on extracted wires with the plain margin.
set_clock_uncertainty -hold -from [get_clocks reg_clk] -to [get_clocks clk] \
    [expr {10 + $::env(SHIFT_REGISTER_MARGIN)}]
estimate_parasitics -placement

# Repair hold at both corners
foreach corner {ss ff} {
    puts [format "shift hold: %s before repair, worst hold %.1f ps, hold tns %.1f ps" $corner \
        [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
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
