# wab_top views for the chip

set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
file mkdir $views

# Read the routed top at one corner
# One corner a session, so that each model takes only its own delays. The
# slices enter by their timing models at the same corner.
source $platform/liberty_suppressions.tcl
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $results/final/wab_top.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $results/final/wab_top_$corner.spef

# Write the timing model
write_timing_model -library_name wab_top_$corner -cell_name wab_top $views/wab_top_$corner.lib
report_clock_latency
puts "views: wrote $views/wab_top_$corner.lib"

# Write the abstract once
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/wab_top.lef
    puts "views: wrote $views/wab_top.lef"
}
