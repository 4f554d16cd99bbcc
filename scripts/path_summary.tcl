# Setup paths of a stage, grouped by startpoint

# Read the stage at the slow corner
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(SUMMARY_DB)
set ::clock_tree_built $::env(SUMMARY_TREE)
read_sdc $::env(SUMMARY_SDC)
if {$::env(SUMMARY_TREE)} {
    set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(LAYOUT_HOOKS)
estimate_by_extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
if {[info exists ::env(SUMMARY_SPEF)]} {
    read_spef $::env(SUMMARY_SPEF)
} else {
    estimate_parasitics -placement
}

# Write every path end under the slack limit, one path an end
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count $::env(SUMMARY_PATHS) -endpoint_path_count 1 \
    -slack_max $::env(SUMMARY_SLACK) -digits 1 > $::env(SUMMARY_OUT)
puts "path summary: wrote $::env(SUMMARY_OUT)"
