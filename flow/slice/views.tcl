# Slice views for the top

set results $::env(RESULTS_DIR)
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
file mkdir $views

# Read the placed slice at one corner
# One corner a session, so that each view takes only its own delays.
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $results/place.odb
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Write the timing model
write_timing_model -library_name wab_slice_$corner -cell_name wab_slice $views/wab_slice_$corner.lib
puts "views: wrote $views/wab_slice_$corner.lib"

# Write the abstract once
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/wab_slice.lef
    puts "views: wrote $views/wab_slice.lef"
}
