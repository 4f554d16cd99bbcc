# wab_top ECO repair in one mode

set script_dir [file dirname [info script]]
source [file join $script_dir .. top corners.tcl]
source $script_dir/common.tcl
set mode $::env(ECO_MODE)
read_db $build/$::env(ECO_IN).odb

# Read the mode's constraints
# Func leaves scan_en free, as the flow does, so that shift paths through the
# scan flops are repaired too. Shift times the register port's crossings as
# synchronous, since one shift clock drives both clock pins.
if {$mode eq "func"} {
    read_constraints 1
} else {
    set ::clock_tree_built 1
    read_sdc $::env(ECO_SDC)
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_by_extraction_rules $platform/rcx_patterns.rules
    set_dont_use $::env(DONT_USE_CELLS)
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_propagated_clock [all_clocks]
}

# Time the routed ECO with extracted wires
read_extraction $build/$::env(ECO_IN).spef
report_slack "$mode before repair"
report_checks -path_delay max -scenes ss -group_path_count 10 -digits 3 > $reports/eco_${mode}_setup_before.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -digits 3 > $reports/eco_${mode}_hold_before.rpt
report_checks -path_delay min -scenes ff -to [get_pins {u_reg_port.zone_op_kind*/D}] -digits 3 > $reports/eco_${mode}_zone_op_kind_hold_before.rpt

# Repair after the ECO's own routing
# Hold is repaired only at ends that miss its margin, since the repair would
# also pad ends that meet it, and the release's hold stands as built.
# The new cones come from synthesis with weak drivers, so their slews are
# repaired before setup.
set cells [record_cells]

# Leave the release's cells as they are
# Repairs size and move only what the ECO added, and buffer only nets that reach
# one of its cells, so that nothing of the release away from the ECO changes.
set file [open $build/start_cells.txt]
set held {}
set locked {}
foreach name [split [string trim [read $file]] "\n"] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL" && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $name
    }
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $name
    }
}
close $file
set start [dict create]
foreach name [split [string trim [read [set file [open $build/start_cells.txt]]]] "\n"] {
    dict set start $name 1
}
close $file
set held_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
        continue
    }
    set touched 0
    foreach iterm [$net getITerms] {
        if {![dict exists $start [[$iterm getInst] getName]]} {
            set touched 1
            break
        }
    }
    if {!$touched} {
        $net setDoNotTouch 1
        lappend held_nets [$net getName]
    }
}
puts "eco: [llength $held] cells and [llength $held_nets] nets of the release held"
remove_fillers
global_route -start_incremental
if {$mode eq "func"} {
    repair_design
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_cell_moves
}
if {min([worst_slack -min -scene ss], [worst_slack -min -scene ff]) < $::env(ECO_HOLD_MARGIN)} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only -skip_cell_moves \
        -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
}
set added {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $cells [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
        lappend added $inst
    }
}
puts "eco: $mode repair added [llength $added] cells"
set lost {}
foreach name $held {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        lappend lost $name
    } else {
        $inst setDoNotTouch 0
    }
}
foreach name $held_nets {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL"} {
        $net setDoNotTouch 0
    }
}
if {[llength $lost]} {
    puts "eco: $mode repair removed [llength $lost] held cells: [lrange $lost 0 9]"
}

# Keep shift's hold buffers through later func repairs
# Func has no hold check on the register port's crossings, so its setup repair
# would take them out again.
if {$mode eq "shift"} {
    foreach inst $added {
        $inst setDoNotTouch 1
    }
}

# Route the repairs
legalize_changes $cells
foreach name $locked {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus PLACED
    }
}
puts "eco: [open_changed_nets $cells] routed nets opened"
puts "eco: [route_changes $reports/eco_${mode}_drc.rpt] markers after detailed routing"
read_extraction $build/$::env(ECO_OUT).spef
report_slack "$mode after repair"
report_checks -path_delay min -scenes ff -to [get_pins {u_reg_port.zone_op_kind*/D}] -digits 3 > $reports/eco_${mode}_zone_op_kind_hold_after.rpt

write_db $build/$::env(ECO_OUT).odb
