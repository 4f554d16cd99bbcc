# Slice placement

set script_dir [file dirname [info script]]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# Read the floorplan
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $results/floorplan.odb
set ::scan_en_free 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(LAYOUT_HOOKS)
estimate_by_extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M6 -clock M4-M6

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# Stitch the scan chains by place
source $script_dir/scan_stitch.tcl

# Buffer the ports, then repair slews, loads and fanout
estimate_parasitics -placement
buffer_ports
repair_design

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Save
write_db $results/place.odb
write_def $results/place.def

# Report timing at the slow corner
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

# Report size and utilization
report_design_area
report_cell_usage -verbose > $reports/place_cells.rpt
source $script_dir/utilization.tcl
report_utilization place

# Estimate congestion
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
