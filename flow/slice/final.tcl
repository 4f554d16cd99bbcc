# Slice final views

set script_dir [file dirname [info script]]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set final $results/final
file mkdir $final

# Read the routed slice at the slow and the fast corner
define_corners ss ff
foreach lib $::env(LIB_FILES) {
    read_liberty -corner ss $lib
}
foreach lib $::env(LIB_FILES_FF) {
    read_liberty -corner ff $lib
}
read_db $results/route.odb
set ::scan_en_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Write the layout before extraction, which drops the router's patches
write_db $final/wab_slice.odb
write_def $final/wab_slice.def
write_verilog -remove_cells {FILLER* TAPCELL*} $final/wab_slice.v

# Extract
# The kit has one set of extraction rules, so the corners share the result.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner {ss tt ff} {
    write_spef $final/wab_slice_$corner.spef
}
read_spef -corner ss $final/wab_slice_ss.spef
read_spef -corner ff $final/wab_slice_ff.spef

# Report timing at both corners
foreach corner {ss ff} {
    puts "final: corner $corner"
    report_checks -path_delay max -scenes $corner -format end -group_path_count 5
    report_checks -path_delay min -scenes $corner -format end -group_path_count 5
    report_checks -path_delay max -scenes $corner -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/final_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 3 > $reports/final_hold_$corner.rpt
}
report_tns
report_wns
report_tns -min
report_worst_slack -max
report_worst_slack -min
report_clock_latency
report_clock_skew
source $script_dir/clock_arrivals.tcl
report_clock_arrivals final
report_tree_cells "final"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_design_area
report_cell_usage -verbose > $reports/final_cells.rpt
source $script_dir/utilization.tcl
report_utilization final
