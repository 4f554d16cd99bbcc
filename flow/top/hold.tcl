# wab_top hold repair on the routed layout

source [file join [file dirname [info script]] scenes.tcl]
read_db $build/route.odb
load_scenes

# Widen hold on the shift mode's crossings from reg_clk to clk
# clk and reg_clk share no clock path, so nothing cancels what the extraction
# here reads differently from the sign-off's: the clk trunk into clock_center
# comes 6.8 ps faster at FF (39.4 against 46.2 ps), and the register port's
# shift hold from reg_write read +14.2 ps here and +5.6 ps at sign-off (run
# top-22). The margin covers that difference and no more.
proc widen_crossings {} {
    set_mode shift
    set_clock_uncertainty -hold [expr {10 + $::env(SHIFT_CROSSING_HOLD)}] -from [get_clocks reg_clk] -to [get_clocks clk]
    set_mode func
}

# Choose the port budgets' reference registers on the extracted wires
read_extraction hold_before
read_modes
widen_crossings
report_scenes hold "before repair"
foreach scene $scenes {
    report_checks -path_delay min -scenes $scene -group_path_count 10 -digits 3 > $reports/hold_${scene}_before.rpt
}

# Record the cells and the nets' pins of the routed layout, without its fill
proc cell_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

proc record_layout {} {
    remove_fillers
    set ::cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set ::cells [$inst getName] [cell_state $inst]
    }
    set ::nets [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} {
            dict set ::nets [$net getName] [net_pins $net]
        }
    }
}

# Place and route what a repair changed, leaving the rest where it stands
# Only new and changed cells are placed, into free sites. Every net that meets
# one of them, or whose pins changed, is routed again. A detailed routing call
# that leaves markers is followed by another, which goes on from its wires;
# over the derivative's zone SRAM the count can fall slowly.
proc route_changes {round} {
    set block [ord::get_db_block]
    set added [dict create]
    set changed 0
    foreach inst [$block getInsts] {
        if {![dict exists $::cells [$inst getName]]} {
            dict incr added [[$inst getMaster] getName]
        } elseif {[dict get $::cells [$inst getName]] ne [cell_state $inst]} {
            incr changed
        }
    }
    set removed [expr {[dict size $::cells] - [llength [$block getInsts]] + [tcl::mathop::+ 0 {*}[dict values $added]]}]
    puts "hold: round $round added [join [lmap {master count} $added { format "%d %s" $count $master }] ", "];\
        $changed changed, $removed removed"

    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $::cells $name] && [dict get $::cells $name] eq [cell_state $inst]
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

    set opened {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"
            && (![dict exists $::nets [$net getName]] || [dict get $::nets [$net getName]] ne [net_pins $net])} {
            dict set opened [$net getName] $net
        }
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $::cells $name] && [dict get $::cells $name] eq [cell_state $inst]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                dict set opened [$net getName] $net
            }
        }
    }
    dict for {name net} $opened {
        odb::dbWire_destroy [$net getWire]
    }
    puts "hold: round $round opened [dict size $opened] routed nets"

    global_route -end_incremental
    set report $::reports/hold_drc_$round.rpt
    for {set call 1} {$call <= 8} {incr call} {
        detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
        set file [open $report]
        set markers [regexp -all -line {^violation type:} [read $file]]
        close $file
        puts "hold: round $round, $markers markers after detailed routing call $call"
        if {$markers == 0} {
            break
        }
    }
    if {$markers > 0} {
        error "hold: $markers routing markers remain, listed in $report"
    }
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
}

# Repair setup, then hold, in every scene
# Setup repair sizes and buffers but moves no cell, and hold keeps setup on the
# wires that it estimates. The kit's delay cells serve hold here.
set setup_before [worst_slack -max -scene func_ss]
record_layout
global_route -start_incremental
repair_setup_in_place $::env(SETUP_MARGIN)
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_hold_at_misses $::env(HOLD_MARGIN) $::env(HOLD_BUFFER_PERCENT) 1
set_dont_use [get_lib_cells $::env(HOLD_CELLS)]

# Mend the ends that the repair left below the margin
# The repair leaves a few ends (RSZ-0064), among them slice-port paths from a
# station register that stands at the slice pin in a full row, one of which
# then lay 1.4 ps outside budget 2 in flat timing. A small buffer goes in front
# of each such load pin where setup at SS has room for it: the shortfalls are a
# few ps, and a delay cell there took 57 ps of setup at SS for 12 ps at FF.
set mended {}
foreach scene {func_ff shift_ff} {
    foreach end [find_timing_paths -path_delay min -scenes $scene -slack_max [expr {$::env(HOLD_MARGIN) - 0.5}] \
        -group_path_count 200 -endpoint_path_count 1] {
        set pin [get_property $end endpoint]
        set name [get_full_name $pin]
        if {[dict exists $mended $name]} {
            continue
        }
        set setup [find_timing_paths -path_delay max -scenes func_ss -to $pin]
        if {[llength $setup] == 0 || [get_property [lindex $setup 0] slack] < $::env(MEND_SETUP_ROOM)} {
            puts [format "hold: %s left at %.1f ps in %s, without room in setup" $name [get_property $end slack] $scene]
            continue
        }
        set index [dict size $mended]
        insert_buffer -buffer_cell $::env(MEND_CELL) -load_pins $pin -buffer_name hold_mend_$index -net_name hold_mend_net_$index
        dict set mended $name 1
        puts [format "hold: %s at %.1f ps in %s gets a buffer" $name [get_property $end slack] $scene]
    }
}
route_changes 1
read_extraction hold_round_1
read_modes
widen_crossings
report_scenes hold "after round 1"

# Repair setup again where the routed hold cells cost it
# A hold cell that lands away from its pin drives the rest of a long wire, which
# its estimate did not foresee (the derivative's fill_data ports, -23.8 ps in
# one layout). Sizing it up, or buffering behind it, mends that. The repair's
# own hold buffers can do the same again (fill_data[73], -39.0 ps after round 2
# in run top-25), so up to three rounds follow, each on the last extraction.
for {set round 2} {$round <= 4 && [worst_slack -max -scene func_ss] < min(0.0, $setup_before)} {incr round} {
    record_layout
    global_route -start_incremental
    repair_setup_in_place $::env(SETUP_MARGIN)
    route_changes $round
    read_extraction hold_round_$round
    read_modes
    widen_crossings
    report_scenes hold "after round $round"
}

# Report the result on the last extraction
foreach scene $scenes {
    report_checks -path_delay min -scenes $scene -group_path_count 10 -digits 3 > $reports/hold_${scene}_after.rpt
    report_checks -path_delay max -scenes $scene -group_path_count 10 -digits 3 > $reports/hold_${scene}_setup_after.rpt
}

# Check the new cells' slews and loads on the top's nets
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/hold_electrical.rpt
set file [open $reports/hold_electrical.rpt]
set violators [regexp -all -line {VIOLATED} [read $file]]
close $file
puts "hold: $violators slew, capacitance and fanout violators after repair"

# Save
write_db $build/hold.odb
write_def $build/hold.def
