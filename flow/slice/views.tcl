# Slice views for the top

set results $::env(RESULTS_DIR)
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
file mkdir $views

# Read the slice at one corner
# One corner a session, so that each view takes only its own delays. A view
# of the placed slice has ideal clocks and estimated wires, for checks that
# stop at placement.
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
if {[info exists ::env(VIEW_STAGE)] && $::env(VIEW_STAGE) eq "place"} {
    read_db $results/place.odb
    read_sdc $::env(VIEW_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    source $::env(LAYOUT_HOOKS)
    estimate_by_extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
    estimate_parasitics -placement
} else {
    read_db $results/final/wab_slice.odb
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    read_spef $results/final/wab_slice_$corner.spef
}

# Write the timing model
write_timing_model -library_name wab_slice_$corner -cell_name wab_slice $views/wab_slice_$corner.lib
report_clock_latency
puts "views: wrote $views/wab_slice_$corner.lib"

# Write the abstract once
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/wab_slice.lef
    puts "views: wrote $views/wab_slice.lef"
}
