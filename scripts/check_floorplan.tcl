# Floorplan check

set level $::env(FLOORPLAN_LEVEL)
set layout $::env(FLOORPLAN_LAYOUT)
puts "floorplan check of $level from $layout"

# Read the layout
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    foreach lef $::env(FLOORPLAN_LEFS) {
        read_lef $lef
    }
    read_def $layout
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures 0
set checks 0

proc um {units} {
    format %.3f [expr {double($units) / $::dbu}]
}

proc report {name ok detail} {
    incr ::checks
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        incr ::failures
        puts "FAIL $name: $detail"
    }
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc box_of {rect} {
    list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

proc box_text {box} {
    lassign $box x0 y0 x1 y1
    return "([um $x0], [um $y0])-([um $x1], [um $y1])"
}

proc layer_number {name} {
    if {![regexp {^M(\d+)$} $name -> number]} { return 0 }
    return $number
}

# Boxes of a placed via, each with its layer
# The placed box is the via's outline, so its origin is found from the via's
# own bounding box.
proc via_boxes {via placed} {
    set outline [$via getBBox]
    set dx [expr {[$placed xMin] - [$outline xMin]}]
    set dy [expr {[$placed yMin] - [$outline yMin]}]
    lmap via_box [$via getBoxes] {
        list [[$via_box getTechLayer] getName] [list [expr {[$via_box xMin] + $dx}] [expr {[$via_box yMin] + $dy}] \
            [expr {[$via_box xMax] + $dx}] [expr {[$via_box yMax] + $dy}]]
    }
}

# Wire and via boxes of a routed net, each with its layer
proc wire_boxes {wire} {
    set boxes {}
    $::path_iterator begin $wire
    while {[$::path_iterator getNextPath $::path]} {
        while {[$::path_iterator getNextShape $::path_shape]} {
            set shape [$::path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                lappend boxes {*}[via_boxes $via $shape]
            } else {
                lappend boxes [list [[$shape getTechLayer] getName] [box_of $shape]]
            }
        }
    }
    return $boxes
}

# Instances that are not half of a pair. Facing pairs have MY on the left and
# R0 on the right, pin sides toward each other across a channel; back-to-back
# pairs have R0 on the left and MY on the right, backs together.
proc pair_misses {instances arrangement gap_limit} {
    set misses {}
    foreach inst $instances {
        set orient [$inst getOrient]
        if {$orient ni {R0 MY}} {
            lappend misses "[$inst getName]:$orient"
            continue
        }
        set box [$inst getBBox]
        set on_left [expr {($orient eq "MY") == ($arrangement eq "facing")}]
        set found 0
        foreach other $instances {
            set other_box [$other getBBox]
            if {$other eq $inst || [$other getOrient] eq $orient} continue
            if {[$box yMin] >= [$other_box yMax] || [$other_box yMin] >= [$box yMax]} continue
            if {$on_left} {
                set gap [expr {[$other_box xMin] - [$box xMax]}]
            } else {
                set gap [expr {[$box xMin] - [$other_box xMax]}]
            }
            if {$gap >= 0 && $gap <= $gap_limit * $::dbu} {
                set found 1
            }
        }
        if {!$found} {
            lappend misses [$inst getName]
        }
    }
    return $misses
}

# Sort the instances
set macros {}
set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    lappend cells $inst
    if {[string match "CORE_WELLTAP" [$master getType]] || [string match "CORE_SPACER" [$master getType]]
        || [string match ENDCAP* [$master getType]] || [regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set unplaced [lmap inst [concat $cells $macros] { expr {[$inst isPlaced] ? [continue] : [$inst getName]} }]
report placed [expr {[llength $cells] > 0 && [llength $unplaced] == 0}] \
    "[llength $cells] cells and [llength $macros] macros, [llength $unplaced] unplaced [lrange $unplaced 0 4]"

# Check the utilization
# Standard-cell area, without taps, fill and decap, over the row area, which is
# the core less the macros, their halos and the keep-outs.
set row_area 0.0
foreach row [$block getRows] {
    set bounds [$row getBBox]
    set row_area [expr {$row_area + double([$bounds dx]) * [$bounds dy]}]
}
set utilization [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 0.0}]
if {$level eq "slice"} {
    set target 52.0
    set tolerance 3.0
    report utilization [expr {abs($utilization - $target) <= $tolerance}] \
        [format "%.1f%% of %.0f um2 of rows, target %.0f%% +/- %.0f" $utilization \
        [expr {$row_area / $dbu / $dbu}] $target $tolerance]
} else {
    set ceiling 60.0
    report utilization [expr {$utilization <= $ceiling && $utilization > 0}] \
        [format "%.1f%% of %.0f um2 of spine rows, at most %.0f%%" $utilization \
        [expr {$row_area / $dbu / $dbu}] $ceiling]
}

# Check the routing layers
# No signal wire or pin lies above the level's top layer, and nothing but
# supply lies on the layers above it.
set top_layer [expr {$level eq "slice" ? 6 : 7}]
set high_wires 0
set keepout_wires {}
set wire_count 0
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr wire_count
    foreach item [wire_boxes $wire] {
        if {[layer_number [lindex $item 0]] > $top_layer} { incr high_wires }
    }
}
report signal_layers [expr {$high_wires == 0}] \
    "$wire_count routed signal nets, $high_wires shapes above M$top_layer"

set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach pin_box [$pin getBoxes] {
            if {[layer_number [[$pin_box getTechLayer] getName]] > $top_layer} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
report pin_layers [expr {[llength $high_pins] == 0}] \
    "[llength [$block getBTerms]] ports, [llength $high_pins] with shapes above M$top_layer"

set foreign 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire_box [$swire getWires] {
            if {![$wire_box isVia] && [layer_number [[$wire_box getTechLayer] getName]] > $top_layer} {
                incr foreign
            }
        }
    }
}
report supply_layers [expr {$foreign == 0}] "$foreign non-supply special shapes above M$top_layer"

if {[info exists ::env(FLOORPLAN_FLOW)]} {
    set setting ""
    foreach script $::env(FLOORPLAN_FLOW) {
        set channel [open $script]
        foreach line [split [read $channel] \n] {
            if {[regexp {^\s*set_routing_layers.*-signal\s+M\d+-M(\d+)} $line -> highest]} {
                set setting $highest
            }
        }
        close $channel
    }
    report flow_layers [expr {$setting ne "" && $setting <= $top_layer}] \
        [expr {$setting eq "" ? "no set_routing_layers -signal in the flow scripts" :
            "flow routes signals up to M$setting, limit M$top_layer"}]
}

# Check the slice level
if {$level eq "slice"} {
    set edge_tolerance [expr {round(1.0 * $dbu)}]
    set off_edge {}
    set wrong_layer {}
    set clock_ok 0
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            foreach pin [$bterm getBPins] {
                foreach pin_box [$pin getBoxes] {
                    if {[[$pin_box getTechLayer] getName] ne "M6"} { lappend wrong_layer $name }
                }
            }
            continue
        }
        foreach pin [$bterm getBPins] {
            foreach pin_box [$pin getBoxes] {
                set layer [[$pin_box getTechLayer] getName]
                if {[$pin_box xMin] - [$die xMin] > $edge_tolerance} { lappend off_edge $name }
                if {$layer ni {M4 M6}} { lappend wrong_layer $name }
                if {$name eq "clk" && $layer eq "M6"
                    && abs(([$pin_box yMin] + [$pin_box yMax]) / 2 - $middle) <= 2 * $dbu} {
                    set clock_ok 1
                }
            }
        }
    }
    report pin_edge [expr {[llength $off_edge] == 0}] \
        "signal pins off the west (spine-facing) edge: [llength $off_edge] [lrange [lsort -unique $off_edge] 0 4]"
    report pin_layers_slice [expr {[llength $wrong_layer] == 0}] \
        "signal pins on M4 or M6, supply pins on M6, misses: [lrange [lsort -unique $wrong_layer] 0 4]"
    report clock_pin $clock_ok "clk on M6 within 2 um of the edge's middle"

    # Tag register files in back-to-back pairs
    set tag_files [lmap inst $macros {
        expr {[[$inst getMaster] getName] eq "fakeregfile_128x64" ? $inst : [continue]}
    }]
    set unpaired [pair_misses $tag_files back 1.0]
    report tag_pairs [expr {[llength $tag_files] == 8 && [llength $unpaired] == 0}] \
        "[llength $tag_files] tag register files in back-to-back pairs (R0 then MY, within 1 um), unpaired: $unpaired"
}

# Check the top level
if {$level eq "top"} {
    set center_x [expr {([$die xMin] + [$die xMax]) / 2}]
    set center_y [expr {([$die yMin] + [$die yMax]) / 2}]

    # Slices by quadrant, east R0 and west MY
    set slices {}
    set misplaced {}
    foreach inst $macros {
        if {![regexp {u_slice_(n|s)(e|w)$} [$inst getName] -> row side]} continue
        set box [$inst getBBox]
        set east [expr {[$box xMin] + [$box xMax] > 2 * $center_x}]
        set north [expr {[$box yMin] + [$box yMax] > 2 * $center_y}]
        set want [expr {$side eq "e" ? "R0" : "MY"}]
        if {$east != ($side eq "e") || $north != ($row eq "n") || [$inst getOrient] ne $want} {
            lappend misplaced "[$inst getName]:[$inst getOrient]"
        }
        dict set slices $row$side $inst
    }
    report slice_quadrants [expr {[dict size $slices] == 4 && [llength $misplaced] == 0}] \
        "[dict size $slices] slices, east R0 and west MY in their named quadrants, misses: $misplaced"
    if {[dict size $slices] != 4} {
        puts "floorplan check: $checks checks, $failures failed"
        exit 1
    }
    set box_ne [[dict get $slices ne] getBBox]
    set box_se [[dict get $slices se] getBBox]
    set box_nw [[dict get $slices nw] getBBox]
    set box_sw [[dict get $slices sw] getBBox]

    # Spine at the die's centre
    set spine_left [expr {max([$box_nw xMax], [$box_sw xMax])}]
    set spine_right [expr {min([$box_ne xMin], [$box_se xMin])}]
    set spine_center [expr {($spine_left + $spine_right) / 2}]
    report spine [expr {$spine_right > $spine_left && abs($spine_center - $center_x) <= $dbu / 2}] \
        "spine [um $spine_left] to [um $spine_right] um, [um [expr {$spine_right - $spine_left}]] um wide,\
        centre [um $spine_center] against die centre [um $center_x]"

    # Channels, plain and at most 12 um
    set placement_blockages [lmap blockage [$block getBlockages] {
        expr {[$blockage isSoft] ? [continue] : [box_of [$blockage getBBox]]}
    }]
    foreach side {w e} {
        set upper [[dict get $slices n$side] getBBox]
        set lower [[dict get $slices s$side] getBBox]
        set width [expr {[$upper yMin] - [$lower yMax]}]
        set channel [list [expr {max([$upper xMin], [$lower xMin])}] [$lower yMax] \
            [expr {min([$upper xMax], [$lower xMax])}] [$upper yMin]]
        set intruders [lmap cell $cells {
            expr {[overlaps [box_of [$cell getBBox]] $channel] ? [$cell getName] : [continue]}
        }]
        set covered 0
        foreach blockage $placement_blockages {
            lassign $blockage bx0 by0 bx1 by1
            lassign $channel cx0 cy0 cx1 cy1
            if {$bx0 <= $cx0 && $by0 <= $cy0 && $bx1 >= $cx1 && $by1 >= $cy1} { set covered 1 }
        }
        report channel_$side [expr {$width > 0 && $width <= 12 * $dbu && [llength $intruders] == 0 && $covered}] \
            "[um $width] um (at most 12), [llength $intruders] cells inside, hard blockage over it: $covered"
    }

    # Slice pins on the spine-facing edge
    foreach quadrant {ne nw se sw} {
        set inst [dict get $slices $quadrant]
        set box [$inst getBBox]
        set edge [expr {[string index $quadrant 1] eq "e" ? [$box xMin] : [$box xMax]}]
        set off_edge {}
        set pins 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            incr pins
            set pin_box [$iterm getBBox]
            if {abs([$pin_box xMin] - $edge) > $dbu && abs([$pin_box xMax] - $edge) > $dbu} {
                lappend off_edge [[$iterm getMTerm] getName]
            }
        }
        report slice_pins_$quadrant [expr {$pins > 0 && [llength $off_edge] == 0}] \
            "$pins signal pins, [llength $off_edge] off the spine-facing edge [lrange $off_edge 0 4]"
    }

    # Top pins north and south over the spine
    set north_patterns {host_* reg_* clk rst_n}
    set south_patterns {dram_* media_* scan_*}
    set misses {}
    set counted 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set side ""
        foreach pattern $north_patterns { if {[string match $pattern $name]} { set side north } }
        foreach pattern $south_patterns { if {[string match $pattern $name]} { set side south } }
        set box [$bterm getBBox]
        set y [expr {$side eq "north" ? [$die yMax] : [$die yMin]}]
        incr counted
        if {$side eq "" || ([$box yMin] != $y && [$box yMax] != $y)
            || [$box xMin] < $spine_left || [$box xMax] > $spine_right} {
            lappend misses $name
        }
    }
    report top_pins [expr {[llength $misses] == 0}] \
        "$counted ports, [llength $misses] not on their edge over the spine [lrange $misses 0 4]"

    # Zone SRAM where the variant's plan puts it
    # FLOORPLAN_SRAMS names the plan, axis or west. In the west plan the SRAM
    # stands over most of the south pins, so it is raised 15.36 um to leave a
    # band below it for their port registers.
    set plan [expr {[info exists ::env(FLOORPLAN_SRAMS)] ? $::env(FLOORPLAN_SRAMS) : ""}]
    set x_step [expr {round(0.432 * $dbu)}]
    set y_step [expr {round(0.192 * $dbu)}]
    set station_column [expr {$spine_left + round(10.8 * $dbu)}]
    set port_band [expr {round(15.36 * $dbu)}]
    set zone [lmap inst $macros {
        expr {[[$inst getMaster] getName] eq "fakeram_256x128" ? $inst : [continue]}
    }]
    set zone_ok [expr {[llength $zone] == 1}]
    set zone_top [$die yMin]
    set found {}
    foreach inst $zone {
        set box [$inst getBBox]
        set orient [$inst getOrient]
        set zone_top [$box yMax]
        lappend found "[box_text [box_of $box]] $orient"
        if {$plan eq "axis"} {
            set off_axis [expr {abs(([$box xMin] + [$box xMax]) / 2 - $center_x)}]
            set ok [expr {$off_axis <= $x_step && [$box yMax] <= $center_y && $orient eq "R0"}]
        } else {
            set ok [expr {[$box xMin] >= $station_column && [$box xMin] - $station_column < $x_step
                && [$box xMax] <= $center_x && [$box yMin] - [$die yMin] >= $port_band && $orient eq "MY"}]
        }
        if {!$ok} { set zone_ok 0 }
    }
    switch -- $plan {
        axis { set rule "on the spine's axis (within 0.432 um) in its south half, R0" }
        west {
            set rule "in the spine's west half, within 0.432 um east of the station column at [um $station_column],\
                MY, at least 15.36 um above the south edge"
        }
        default {
            set rule "in no plan: FLOORPLAN_SRAMS must be axis or west, not '$plan'"
            set zone_ok 0
        }
    }
    report zone_sram $zone_ok "[llength $zone] zone SRAM $rule, found [join $found {, }]"

    # Staging register files on the axis, above the zone SRAM
    # Both plans stack two facing pairs 1.92 um apart, centred on the die's
    # middle or, where the zone SRAM reaches that far, 1.92 um above it.
    set staging [lmap inst $macros {
        expr {[[$inst getMaster] getName] eq "fakeregfile_64x64" ? $inst : [continue]}
    }]
    set unpaired [pair_misses $staging facing 20.0]
    set staging_ok [expr {[llength $staging] == 4 && [llength $unpaired] == 0}]
    set stack_gap [expr {round(1.92 * $dbu)}]
    set stack [box_of $die]
    if {[llength $staging] > 0} {
        set stack [box_of [[lindex $staging 0] getBBox]]
        foreach inst $staging {
            lassign [box_of [$inst getBBox]] x0 y0 x1 y1
            set stack [list [expr {min([lindex $stack 0], $x0)}] [expr {min([lindex $stack 1], $y0)}] \
                [expr {max([lindex $stack 2], $x1)}] [expr {max([lindex $stack 3], $y1)}]]
        }
    }
    lassign $stack x0 y0 x1 y1
    set rf_height [expr {[llength $staging] ? [[[lindex $staging 0] getMaster] getHeight] : 0}]
    set start [expr {max($center_y - ($y1 - $y0) / 2, $zone_top + $stack_gap)}]
    if {abs(($x0 + $x1) / 2 - $center_x) > $x_step || abs($y1 - $y0 - 2 * $rf_height - $stack_gap) > $y_step
        || abs($y0 - $start) > $y_step} {
        set staging_ok 0
    }
    report staging_files $staging_ok \
        "[llength $staging] in facing pairs (MY then R0, channel at most 20 um), two rows 1.92 um apart on the\
        spine's axis from y = [um $start] um (within 0.192), found [box_text $stack], unpaired: $unpaired"

    # Monitor keep-out: one 30 x 30 um box blocked for cells and for M1 to M5
    set keepout_size [expr {round(30.0 * $dbu)}]
    set boxes {}
    foreach obstruction [$block getObstructions] {
        set rect [$obstruction getBBox]
        set layer [[$rect getTechLayer] getName]
        dict lappend boxes [box_of $rect] $layer
    }
    set keepouts {}
    dict for {box layers} $boxes {
        lassign $box x0 y0 x1 y1
        if {[lsort -unique $layers] eq {M1 M2 M3 M4 M5}} {
            lappend keepouts $box
        }
    }
    report keepout_found [expr {[llength $keepouts] == 1}] \
        "[llength $keepouts] box routing-blocked on each of M1 to M5"
    if {[llength $keepouts] == 1} {
        set keepout [lindex $keepouts 0]
        lassign $keepout x0 y0 x1 y1
        report keepout_size [expr {abs($x1 - $x0 - $keepout_size) <= 1 && abs($y1 - $y0 - $keepout_size) <= 1}] \
            "[box_text $keepout], [um [expr {$x1 - $x0}]] x [um [expr {$y1 - $y0}]] um against 30 x 30"
        set blocked [expr {[lsearch -exact $placement_blockages $keepout] >= 0}]
        report keepout_placement $blocked "hard placement blockage on the same box: $blocked"
        # Beside the named slice, in its half, clear of the edges and SRAMs
        # The allowed places: in the spine half of the slice that FLOORPLAN_MONITOR
        # names, at least 4 um from that slice's edge and within its height, at
        # least 3.5 um from the die's edge, and overlapping no SRAM or register file.
        if {![info exists ::env(FLOORPLAN_MONITOR)] || [llength $::env(FLOORPLAN_MONITOR)] != 3
            || ![dict exists $slices [lindex $::env(FLOORPLAN_MONITOR) 0]]} {
            report keepout_setting 0 "FLOORPLAN_MONITOR must give a slice (nw, ne, sw or se) and a centre"
        } else {
            lassign $::env(FLOORPLAN_MONITOR) monitor_slice monitor_x monitor_y
            set slice_box [[dict get $slices $monitor_slice] getBBox]
            if {[string index $monitor_slice 1] eq "w"} {
                set gap [expr {$x0 - [$slice_box xMax]}]
                set in_half [expr {$x1 <= $center_x}]
            } else {
                set gap [expr {[$slice_box xMin] - $x1}]
                set in_half [expr {$x0 >= $center_x}]
            }
            set beside [expr {$y0 >= [$slice_box yMin] && $y1 <= [$slice_box yMax]}]
            report keepout_gap [expr {$gap >= 4 * $dbu && $in_half && $beside}] \
                "[um $gap] um from u_slice_$monitor_slice (at least 4), in its half of the spine: $in_half,\
                beside it: $beside"
            set edge_distance [expr {min($y0 - [$die yMin], [$die yMax] - $y1)}]
            report keepout_edge [expr {$edge_distance >= round(3.5 * $dbu)}] \
                "[um $edge_distance] um from the nearer die edge (at least 3.5)"
            set centre [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
            report keepout_position [expr {abs([lindex $centre 0] - round($monitor_x * $dbu)) <= 1
                && abs([lindex $centre 1] - round($monitor_y * $dbu)) <= 1}] \
                "centre ([um [lindex $centre 0]], [um [lindex $centre 1]]) against the flow's $monitor_x $monitor_y"
            set hit [lmap inst $macros {
                expr {![string match u_slice_* [$inst getName]] && [overlaps [box_of [$inst getBBox]] $keepout]
                    ? [$inst getName] : [continue]}
            }]
            report keepout_macros [expr {[llength $hit] == 0}] "SRAMs and register files overlapping it: $hit"

            # No pin on M1 to M6 across it or in the routing gap on the nearer edge
            # Such a pin could only leave through the keep-out.
            set near_top [expr {$y0 + $y1 > 2 * $center_y}]
            if {[string index $monitor_slice 1] eq "w"} {
                set span [list [$slice_box xMax] $x1]
            } else {
                set span [list $x0 [$slice_box xMin]]
            }
            set blocked_pins {}
            set over_pins 0
            foreach bterm [$block getBTerms] {
                foreach pin [$bterm getBPins] {
                    foreach pin_box [$pin getBoxes] {
                        set at_edge [expr {$near_top ? [$pin_box yMax] >= [$die yMax] : [$pin_box yMin] <= [$die yMin]}]
                        if {!$at_edge || [$pin_box xMax] <= [lindex $span 0] || [$pin_box xMin] >= [lindex $span 1]} continue
                        if {[layer_number [[$pin_box getTechLayer] getName]] <= 6} {
                            lappend blocked_pins [$bterm getName]
                        } else {
                            incr over_pins
                        }
                    }
                }
            }
            report keepout_pins [expr {[llength $blocked_pins] == 0}] \
                "[llength $blocked_pins] pins on M1 to M6 on the [expr {$near_top ? "north" : "south"}] edge from the\
                slice to the keep-out's far side [lrange $blocked_pins 0 4], $over_pins on M7 and above"
        }

        # Nothing inside it below M6
        set inside_cells [lmap cell [concat $cells $macros] {
            expr {[overlaps [box_of [$cell getBBox]] $keepout] ? [$cell getName] : [continue]}
        }]
        report keepout_cells [expr {[llength $inside_cells] == 0}] \
            "[llength $inside_cells] instances inside [lrange $inside_cells 0 4]"
        set inside_shapes {}
        foreach net [$block getNets] {
            foreach swire [$net getSWires] {
                foreach wire_box [$swire getWires] {
                    if {[$wire_box isVia]} {
                        set via [$wire_box getBlockVia]
                        if {$via eq "NULL"} { set via [$wire_box getTechVia] }
                        set parts [via_boxes $via $wire_box]
                    } else {
                        set parts [list [list [[$wire_box getTechLayer] getName] [box_of $wire_box]]]
                    }
                    foreach part $parts {
                        lassign $part layer box
                        if {[regexp {^(M|V)[1-5]$} $layer] && [overlaps $box $keepout]} {
                            lappend inside_shapes "[$net getName]/$layer"
                        }
                    }
                }
            }
        }
        foreach net [$block getNets] {
            if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            set wire [$net getWire]
            if {$wire eq "NULL"} continue
            foreach item [wire_boxes $wire] {
                lassign $item layer box
                if {[regexp {^(M|V)[1-5]$} $layer] && [overlaps $box $keepout]} {
                    lappend inside_shapes "[$net getName]/$layer"
                }
            }
        }
        foreach bterm [$block getBTerms] {
            foreach pin [$bterm getBPins] {
                foreach pin_box [$pin getBoxes] {
                    if {[layer_number [[$pin_box getTechLayer] getName]] <= 5 && [overlaps [box_of $pin_box] $keepout]} {
                        lappend inside_shapes "[$bterm getName]/pin"
                    }
                }
            }
        }
        report keepout_shapes [expr {[llength $inside_shapes] == 0}] \
            "[llength $inside_shapes] wire, via or pin shapes on M1 to M5 inside [lrange [lsort -unique $inside_shapes] 0 4]"
    }
}

puts "floorplan check of $level: $checks checks, $failures failed"
exit [expr {$failures > 0}]
