# Layout tool hooks of the top's repairs

# Repair hold only where an end misses the margin
# The layout tool otherwise also pads ends that meet the margin narrowly, which
# on the top cost a hold cell on many scan hops that met it already. On a
# routed layout the repair must not move cells, whose routes would stay behind.
proc repair_hold_at_misses {margin buffer_percent {routed 0}} {
    set options [list -hold -hold_margin $margin -max_buffer_percent $buffer_percent -hold_missed_only]
    if {$routed} {
        lappend options -skip_cell_moves
    }
    repair_timing {*}$options
}

# Repair setup on a routed layout by sizing and buffering, moving no cell
# Buffers stay, since most of them there are hold cells.
proc repair_setup_in_place {margin} {
    repair_timing -setup -setup_margin $margin -skip_cell_moves -skip_buffer_removal
}
