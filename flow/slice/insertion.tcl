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

# Write the mean clock arrival at the registers for each clock pin transition
# The timing model gives only the latest register's arrival, while the top
# balances its own registers to the slices' mean. The mean grows with the
# transition that the top's tree gives the clock pin, by about 9 ps at SS
# from an ideal edge to the top's 25 ps, so the file holds one line for each
# transition of the timing model's table index, and the top interpolates.
source [file join [file dirname [info script]] clock_arrivals.tcl]
set file [open $views/wab_slice_insertion_$corner.txt w]
foreach transition {0 5 10 20 40 80 160 320} {
    set_input_transition $transition [get_ports clk]
    set arrivals [lsort -real [lmap register [register_arrivals $corner] { lindex $register 2 }]]
    if {[llength $arrivals] == 0} {
        error "insertion: no registers on clk"
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $file [format "%d %.1f" $transition $mean]
    puts [format "insertion: %s clock transition %d ps, registers %d, clock arrival %.1f to %.1f ps, mean %.1f ps" \
        $corner $transition [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $mean]
}
close $file
