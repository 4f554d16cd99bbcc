# Slice routing

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# Read the clock tree at the slow and the fast corner
define_corners ss ff
foreach lib $::env(LIB_FILES) {
    read_liberty -corner ss $lib
}
foreach lib $::env(LIB_FILES_FF) {
    read_liberty -corner ff $lib
}
read_db $results/cts.odb
set ::scan_en_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
source $::env(LAYOUT_HOOKS)
estimate_by_extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set_dont_use $::env(DONT_USE_CELLS)

# Signals on M2 to M6, pins on M1
set_routing_layers -signal M2-M6 -clock M4-M6

# Global route
global_route -congestion_report_file $reports/route_congestion.rpt -verbose

# Choose the budgets' reference register again on the global routes
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Repair setup and hold on the global routes, then route again
# Hold keeps its margin because flat timing at the top read hold inside a
# block 4 to 6 ps worse than the block alone. The delay cells serve hold alone.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use [get_lib_cells $::env(HOLD_CELLS)]
detailed_placement
check_placement -verbose
global_route -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
puts "route: timing on global routes"
foreach corner {ss ff} {
    report_checks -path_delay max -scenes $corner -format end -group_path_count 3
    report_checks -path_delay min -scenes $corner -format end -group_path_count 3
}
report_worst_slack -max
report_worst_slack -min

# Detailed route
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1
set report [open $reports/route_drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
puts "route: $markers markers after detailed routing"

# Fill the rows
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Save
write_db $results/route.odb
write_def $results/route.def
