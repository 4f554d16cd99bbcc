# wab_top ECO procedures

# Cells of the database as it was read, with their masters and placement
proc record_cells {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
    }
    return $cells
}

# Legalize only what is new or resized since the record
# The other cells are locked, so nothing of the release moves.
proc legalize_changes {cells} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Open the wires of every net that touches a new or resized cell, or that lost a pin
proc open_changed_nets {cells {more {}}} {
    set block [ord::get_db_block]
    set names $more
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
            continue
        }
        if {[string match FILLER* [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend names [$net getName]
            }
        }
    }
    set opened 0
    foreach name [lsort -unique $names] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr opened
        }
    }
    return $opened
}

# Route the opened nets, count the markers, and fill the rows again
proc route_changes {report} {
    global_route -end_incremental
    detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    set file [open $report]
    set markers [regexp -all -line {^violation type:} [read $file]]
    close $file
    filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
    global_connect
    check_placement -verbose
    return $markers
}

# Extract the routed wires and time with them at both corners
proc read_extraction {spef} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef -corner ss $spef
    read_spef -corner ff $spef
}

proc report_slack {stage} {
    foreach corner {ss ff} {
        puts [format "eco: %s, %s wns %.1f ps, tns %.1f ps, worst hold %.1f ps, hold tns %.1f ps" $stage $corner \
            [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
            [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
    }
}
