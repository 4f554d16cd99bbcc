# wab_top clock tree

set script_dir [file dirname [info script]]
source $script_dir/corners.tcl
source $script_dir/common.tcl
read_db $build/place.odb
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set center_x [expr {([$die xMin] + [$die xMax]) / 2}]
set center_y [expr {([$die yMin] + [$die yMax]) / 2}]

# Take the SRAM clock pins off the tree
# The tree builder would give the SRAMs a branch of their own. They go back on
# the register tree after it is built, early by the SRAMs' hold time.
set sram_clocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "wab_slice"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
            dict lappend sram_clocks [$inst getName] [[$iterm getMTerm] getName]
            $iterm disconnect
        }
    }
}
puts "cts: [dict size $sram_clocks] SRAMs taken off the tree"

# Add a clock buffer at a place, driving a new net named after it
# The net takes a suffix, because a netlist reader refuses a cell and a wire of
# one name.
proc clock_buffer {name master x y {input ""}} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$input ne ""} {
        [$inst findITerm A] connect $input
    }
    set net [odb::dbNet_create $::block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {round($x - [[$inst getMaster] getWidth] / 2.0)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $net
}

# Take the slice clock pins off the tree too
# They hang on branches of their own from the trunk, laid after the spine's tree.
set clock_net [$block findNet clk]
set slice_clocks {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "wab_slice"} {
        lappend slice_clocks $iterm
    }
}
foreach iterm $slice_clocks {
    $iterm disconnect
}

# Build the spine's tree and the reg_clk tree
# Gated branches are balanced against the rest. The builder fills a leaf with up
# to 64 sinks and aims at the library's slew limit unless it is told the
# specification's, so a wide leaf of 64 station registers reached 65 ps at TT.
clock_tree_synthesis -max_skew $::env(CTS_MAX_SKEW) -max_sink_slew $::env(CTS_MAX_SINK_SLEW) -no_inverters \
    -buf_list $::env(CTS_BUFFERS)
report_cts -out_file $reports/cts.rpt
report_tree_cells "cts: tree built"

# Lift the spine's tree off the clk net
set tree_roots [lmap iterm [$clock_net getITerms] { set iterm }]
foreach iterm $tree_roots {
    $iterm disconnect
}

# Take out the root buffer that the tree builder left at the clk pin
# Behind clock_spine it only carries the clock about 98 um north to the pin and
# 66 to 83 um back. Its size is the builder's choice and follows the placement:
# BUFx12f in the release package, BUFx5 in the derivative, where it and the
# slow edge that it gave the next buffer put the spine's registers about 45 ps
# later. The spine branch drives its loads instead.
set roots {}
foreach iterm $tree_roots {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
        lappend roots $iterm
        continue
    }
    set root_net [[$inst findITerm Y] getNet]
    set loads [lmap load [$root_net getITerms] { if {[$load getInst] eq $inst} { continue }; set load }]
    foreach load $loads {
        $load disconnect
    }
    puts "cts: root buffer [$inst getName] ([[$inst getMaster] getName]) at the clk pin taken out, the spine branch drives its loads"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $root_net
    lappend roots {*}$loads
}
set tree_roots $roots

# Lay the trunk from the clk pin down the spine to the die centre
# The spine's tree moves behind a buffer of its own at the centre.
set trunk_master $::env(CTS_TRUNK_BUFFER)
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set trunk_net [clock_buffer clock_trunk $trunk_master [$pin_box xMin] [expr {[$die yMax] - 3 * $dbu}] $clock_net]
set center_net [clock_buffer clock_center $trunk_master $center_x $center_y $trunk_net]
set offset [expr {1.5 * $dbu}]
set spine_net [clock_buffer clock_spine $::env(CTS_BRANCH_BUFFER) $center_x [expr {$center_y - 3 * $offset}] $center_net]
foreach iterm $tree_roots {
    $iterm connect $spine_net
}

# Branch at the centre to the four slice clock pins
# The slice buffers stand around the centre alike, so that the four branches
# have the same wire to their pins.
set slice_branches {}
foreach iterm $slice_clocks {
    set inst [$iterm getInst]
    lassign [center_of [$iterm getBBox]] pin_x pin_y
    set x [expr {$center_x + ($pin_x > $center_x ? $offset : -$offset)}]
    set y [expr {$center_y + ($pin_y > $center_y ? $offset : -$offset)}]
    set net [clock_buffer clock_[$inst getName] $::env(CTS_BRANCH_BUFFER) $x $y $center_net]
    $iterm connect $net
    dict set slice_branches [$inst getName] clock_[$inst getName]
}
set trunk_cells [concat clock_trunk clock_center clock_spine [dict values $slice_branches]]
detailed_placement
set_dont_touch [get_cells $trunk_cells]
puts "cts: trunk of [llength $trunk_cells] buffers, [dict size $slice_branches] slice branches,\
    [llength $tree_roots] tree roots on the spine branch"

# Port budgets follow the tree
read_constraints 1
estimate_parasitics -placement

# Hang the SRAMs on the spine's tree
# The SRAM and port gate buffers load the spine's nets, so they go in ahead of
# the balance, which then sees the tree as it stays.
source $script_dir/sram_clock.tcl
estimate_parasitics -placement

# Clock the input port registers early
# Their gates sat at the end of long branches, 35 to 50 ps after the mean
# arrival that the port budgets count from, so each input bit took several
# hold buffers. A gate of input port registers alone takes a tap of its own.
source $script_dir/port_clock.tcl

# Balance the spine to the mean insertion of the slices' registers
# Each slice's mean is its clock pin's arrival and its routed insertion at the
# transition that the tree gives that pin. Setup binds at SS and hold at FF,
# and the two corners scale the spine's cells and the slices' apart, so the
# balance aims at the worse of the two corners. Delay buffers go ahead of the
# spine branch when its registers are early, and ahead of all four slice
# branches alike when the slices are.
proc slice_arrival {corner} {
    set sum 0.0
    foreach slice [dict keys $::slice_branches] {
        set sum [expr {$sum + [slice_mean_arrival $slice $corner $corner]}]
    }
    expr {$sum / [dict size $::slice_branches]}
}

proc delay_ahead {buffer name} {
    set inst [$::block findInst $buffer]
    set input [$inst findITerm A]
    set net [$input getNet]
    unset_dont_touch [get_cells $buffer]
    $input disconnect
    set box [$inst getBBox]
    set new_net [clock_buffer $name $::env(CTS_DELAY_BUFFER) [$box xMin] [$box yMin] $net]
    $input connect $new_net
    set_dont_touch [get_cells [list $buffer $name]]
}

# Take a delay buffer out again, joining its load to its input net
proc remove_delay {name} {
    set inst [$::block findInst $name]
    set net [[$inst findITerm A] getNet]
    set out [[$inst findITerm Y] getNet]
    unset_dont_touch [get_cells $name]
    foreach iterm [$out getITerms] {
        set load [$iterm getInst]
        if {$load eq $inst} {
            continue
        }
        set held [$load isDoNotTouch]
        if {$held} {
            unset_dont_touch [get_cells [$load getName]]
        }
        $iterm disconnect
        $iterm connect $net
        if {$held} {
            set_dont_touch [get_cells [$load getName]]
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
}

proc balance_gap {} {
    set gap_ss [expr {[slice_arrival ss] - [mean_clock_arrival clk ss]}]
    set gap_ff [expr {[slice_arrival ff] - [mean_clock_arrival clk ff]}]
    list [expr {max(abs($gap_ss), abs($gap_ff))}] [expr {$gap_ss + $gap_ff}] $gap_ss $gap_ff
}

# A step that leaves the worse corner further out than before is taken back,
# and ends the balance.
set delays {}
set balance_steps $::env(CTS_BALANCE_STEPS)
if {[slice_insertion ss 0] == 0} {
    puts "cts: the slice views give no insertion delay, so they come from a slice without a tree and the spine is not balanced to them"
    set balance_steps 0
}
lassign [balance_gap] worst direction gap_ss gap_ff
for {set step 0} {$step < $balance_steps} {incr step} {
    puts [format "cts: balance step %d, slices %.1f ps (ss) and %.1f ps (ff) after the spine registers" $step $gap_ss $gap_ff]
    if {$worst <= $::env(CTS_BALANCE_TOLERANCE)} {
        break
    }
    set added {}
    if {$direction > 0} {
        delay_ahead clock_spine clock_delay_spine_$step
        lappend added clock_delay_spine_$step
    } else {
        foreach slice [dict keys $slice_branches] {
            delay_ahead clock_$slice clock_delay_${slice}_$step
            lappend added clock_delay_${slice}_$step
        }
    }
    estimate_parasitics -placement
    set previous $worst
    lassign [balance_gap] worst direction gap_ss gap_ff
    if {$worst >= $previous} {
        puts [format "cts: balance step %d would leave slices %.1f ps (ss) and %.1f ps (ff) after, so it is taken back" \
            $step $gap_ss $gap_ff]
        foreach name $added {
            remove_delay $name
        }
        estimate_parasitics -placement
        break
    }
    lappend delays {*}$added
}

# Bring the reg_clk tree level with the clk flops that it exchanges data with
# In shift mode both clock pins carry the shift clock, and the register port's
# crossings are then timed as synchronous. Delay buffers go in at the reg_clk
# pin until its flops are no earlier at FF than the clk flops on the other
# side of their crossings, found through the logic between them. FF is where
# these crossings' hold binds, and func bounds their setup without clock
# latency. Levelled on the mean of both corners instead, the reg_clk flops
# stayed 19 ps early at FF, and the derivative's shift hold from reg_write
# into zone_op_kind read -6.5 ps at sign-off (signoff-12, first run).
proc crossing_partners {} {
    set names {}
    foreach cell [all_registers -clock reg_clk -edge_triggered] {
        dict set names [string map {\\ {}} [get_full_name $cell]] 1
    }
    set register_flops {}
    foreach inst [$::block getInsts] {
        if {[dict exists $names [string map {\\ {}} [$inst getName]]]} {
            dict set register_flops [$inst getName] 1
        }
    }
    set partners {}
    dict for {name -} $register_flops {
        set inst [$::block findInst $name]
        foreach {pin forward} {QN 1 D 0} {
            set queue [list [list [[$inst findITerm $pin] getNet] 0]]
            while {[llength $queue] > 0} {
                lassign [lindex $queue 0] net depth
                set queue [lrange $queue 1 end]
                if {$net eq "NULL" || $depth > 8 || [llength [$net getITerms]] > 40} {
                    continue
                }
                foreach iterm [$net getITerms] {
                    if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
                        continue
                    }
                    set cell [$iterm getInst]
                    set master [[$cell getMaster] getName]
                    if {[string match SDFH* $master]} {
                        if {![dict exists $register_flops [$cell getName]]} {
                            dict set partners [$cell getName] 1
                        }
                    } elseif {![$cell isBlock] && ![regexp {^(DLL|ICG|TIE)} $master]} {
                        foreach next [$cell getITerms] {
                            if {($forward ? [$next isOutputSignal] : [$next isInputSignal]) && [$next getNet] ne "NULL"} {
                                lappend queue [list [$next getNet] [expr {$depth + 1}]]
                            }
                        }
                    }
                }
            }
        }
    }
    lmap name [dict keys $partners] { get_pins $name/CLK }
}
set register_flops [lmap pin [all_registers -clock reg_clk -edge_triggered -clock_pins] { set pin }]
set port_flops [crossing_partners]
puts "cts: [llength $port_flops] clk flops exchange data with the [llength $register_flops] reg_clk flops"

proc mean_arrival {pins clock corner} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        if {![catch {clock_arrival $pin $corner $clock} arrival]} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    expr {$sum / $count}
}

proc register_gap {} {
    set gaps [lmap corner {ss ff} {
        expr {[mean_arrival $::port_flops clk $corner] - [mean_arrival $::register_flops reg_clk $corner]}
    }]
    list [expr {([lindex $gaps 0] + [lindex $gaps 1]) / 2}] {*}$gaps
}

proc delay_at_port {port name} {
    set net [$::block findNet $port]
    set loads [lmap iterm [$net getITerms] { set iterm }]
    set pin_box [[lindex [[$::block findBTerm $port] getBPins] 0] getBBox]
    set new_net [clock_buffer $name $::env(CTS_DELAY_BUFFER) [$pin_box xMin] [expr {[$::die yMax] - 4 * $::dbu}] $net]
    foreach iterm $loads {
        set load [$iterm getInst]
        set held [$load isDoNotTouch]
        if {$held} {
            unset_dont_touch [get_cells [$load getName]]
        }
        $iterm disconnect
        $iterm connect $new_net
        if {$held} {
            set_dont_touch [get_cells [$load getName]]
        }
    }
    set_dont_touch [get_cells $name]
}

set register_delays {}
lassign [register_gap] gap gap_ss gap_ff
for {set step 0} {$step < $::env(CTS_REGISTER_STEPS)} {incr step} {
    puts [format "cts: reg_clk step %d, the clk flops %.1f ps (ss) and %.1f ps (ff) after the reg_clk flops" $step $gap_ss $gap_ff]
    if {$gap_ff <= 0} {
        break
    }
    delay_at_port reg_clk reg_clock_delay_$step
    estimate_parasitics -placement
    set previous $gap_ff
    lassign [register_gap] gap gap_ss gap_ff
    if {abs($gap_ff) >= abs($previous)} {
        puts [format "cts: reg_clk step %d would leave the clk flops %.1f ps (ss) and %.1f ps (ff) after, so it is taken back" \
            $step $gap_ss $gap_ff]
        remove_delay reg_clock_delay_$step
        estimate_parasitics -placement
        break
    }
    lappend register_delays reg_clock_delay_$step
}
detailed_placement

# Order the scan chains by clock arrival
# The new hops can be long, so slews and loads are repaired again.
source $script_dir/scan_order.tcl
estimate_parasitics -placement
repair_design
detailed_placement

# Repair setup and hold at both corners
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
choose_sram_taps
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_hold_at_misses $::env(HOLD_MARGIN) $::env(HOLD_BUFFER_PERCENT)
set_dont_use [get_lib_cells $::env(HOLD_CELLS)]

# Remove clock buffers left without loads
# Moving the SRAMs and port registers to taps of their own can leave a leaf
# buffer with nothing to drive, whose net then has no wire to extract.
set idle_buffers 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} {
                continue
            }
            if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
                incr idle_buffers
                set found 1
            }
            break
        }
    }
}
puts "cts: $idle_buffers clock buffers without loads removed"
detailed_placement
optimize_mirroring
check_placement -verbose

# Save
write_db $build/cts.odb
write_def $build/cts.def

# Report the tree
estimate_parasitics -placement
report_sram_clocks
report_port_clocks
foreach corner {ss ff} {
    set slices [lmap slice [dict keys $slice_branches] { format %.1f [clock_arrival [get_pins $slice/clk] $corner] }]
    set means [lmap slice [dict keys $slice_branches] { format %.1f [slice_mean_arrival $slice $corner $corner] }]
    puts [format "cts: %s slice pins (%s) at %s ps, their registers at %s ps; spine registers at %.1f ps on average" \
        $corner [join [dict keys $slice_branches] " "] [join $slices " "] [join $means " "] [mean_clock_arrival clk $corner]]
}
puts "cts: [llength $delays] delay buffers balance the slices against the spine, [llength $register_delays] bring reg_clk level"
report_clock_latency
report_clock_skew
report_clock_skew -hold

# Report timing at both corners
foreach corner {ss ff} {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/cts_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 3 > $reports/cts_hold_$corner.rpt
    puts [format "cts: %s wns %.1f ps, tns %.1f ps, worst hold %.1f ps" $corner \
        [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_design_area
report_tree_cells "cts: after repair"
