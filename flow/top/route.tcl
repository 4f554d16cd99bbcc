# wab_top routing

source [file join [file dirname [info script]] corners.tcl]
read_db $build/cts.odb
read_constraints 1
set placement_reference [lindex [at_mean_arrival clk] end]

# Global route
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing

# Choose the port budgets' reference register again on the global routes
# The constraints were read on the placement's estimate, and the register
# then nearest the mean arrival need not stay there once the clock nets have
# their routes, which moves every port path by the difference.
proc report_port_reference {when reference} {
    foreach corner {ss ff} {
        puts [format "route: %s, %s mean clk arrival %.1f ps, port reference %s at %.1f ps" $when $corner \
            [mean_clock_arrival clk $corner] [get_full_name $reference] [clock_arrival $reference $corner]]
    }
}
report_port_reference "constraints read without wires" $placement_reference
read_constraints 1
estimate_parasitics -global_routing
report_port_reference "constraints read again" [lindex [at_mean_arrival clk] end]
foreach corner {ss ff} {
    puts [format "route: %s on global routes, wns %.1f ps, tns %.1f ps, worst hold %.1f ps" $corner \
        [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}

# Repair on the global routes
# The routed clock differs from its estimate, so hold is repaired again, and
# the changed nets are routed anew.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_hold_at_misses $::env(HOLD_MARGIN) $::env(HOLD_BUFFER_PERCENT)
set_dont_use [get_lib_cells $::env(HOLD_CELLS)]
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
foreach corner {ss ff} {
    puts [format "route: %s after repair, wns %.1f ps, tns %.1f ps, worst hold %.1f ps" $corner \
        [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}

# Detailed route
# The monitor keep-out stays clear on M1 to M5 by the obstructions of the floorplan.
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set file [open $reports/route_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $file]]
close $file
puts "route: $markers markers after detailed routing"

# Fill the rows
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Save
write_db $build/route.odb
write_def $build/route.def
