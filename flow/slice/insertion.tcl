# Slice clock insertion for the top

set results $::env(RESULTS_DIR)
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)

# Read the routed slice at one corner
define_corners $corner
foreach lib $::env(LIB_FILES) {
    read_liberty -corner $corner $lib
}
read_db $results/final/wab_slice.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef -corner $corner $results/final/wab_slice_$corner.spef

# Write the mean clock arrival at the registers
# The timing model gives only the latest register's arrival, while the top
# balances its own registers to the slices' mean.
source [file join [file dirname [info script]] clock_arrivals.tcl]
set arrivals [lsort -real [lmap register [register_arrivals $corner] { lindex $register 2 }]]
if {[llength $arrivals] == 0} {
    error "insertion: no registers on clk"
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set file [open $views/wab_slice_insertion_$corner.txt w]
puts $file [format "%.1f" $mean]
close $file
puts [format "insertion: %s registers %d, clock arrival %.1f to %.1f ps, mean %.1f ps" \
    $corner [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $mean]
