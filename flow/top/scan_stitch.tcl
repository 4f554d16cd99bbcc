# wab_top scan chain stitching

set db [ord::get_db]
set block [ord::get_db_block]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set port_buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set clock_net [$block findNet clk]

proc center_of {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

# Take a pin off its net, and drop the net once nothing else is on it
proc release {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return
    }
    $iterm disconnect
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# Find the second stage that a synchronizer's first stage drives, through
# inverters and buffers, which placement may have added
proc second_stage {inst} {
    set net [[$inst findITerm QN] getNet]
    foreach hop {0 1 2 3} {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set name [[$load getMaster] getName]
            if {[string match SDFH* $name] && [[$iterm getMTerm] getName] eq "D"} {
                return $load
            }
        }
        set next ""
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(INV|BUF)} [[$load getMaster] getName]]} {
                set next [[$load findITerm Y] getNet]
                break
            }
        }
        if {$next eq ""} {
            break
        }
        set net $next
    }
    error "scan stitch: no second stage found behind [$inst getName]"
}

# Collect the scan flops of each clock
# A synchronizer's first stage enters a chain only right ahead of its second
# stage, so that no chain ends on it and its output reaches no other flop.
set register_clock [dict create]
foreach cell [all_registers -clock reg_clk -edge_triggered] {
    dict set register_clock [string map {\\ {}} [get_full_name $cell]] 1
}
set units {clk {} reg_clk {}}
set followers {}
set synchronizers 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    if {[regexp {\.meta(\[[0-9]+\])?\$} [$inst getName]]} {
        dict set followers [[second_stage $inst] getName] 1
        incr synchronizers
    }
}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $followers [$inst getName]]} {
        continue
    }
    set members [list $inst]
    if {[regexp {\.meta(\[[0-9]+\])?\$} [$inst getName]]} {
        lappend members [second_stage $inst]
    }
    set clock [expr {[dict exists $register_clock [string map {\\ {}} [$inst getName]]] ? "reg_clk" : "clk"}]
    dict lappend units $clock [concat [center_of [$inst getBBox]] [list $members]]
}
puts "scan stitch: [llength [dict get $units clk]] clk units and [llength [dict get $units reg_clk]] reg_clk units,\
    $synchronizers synchronizers kept in pairs"

# Order units in stripes that run back and forth, so the order starts and ends on one side
proc snake {units stripes end_side} {
    set units [lsort -integer -decreasing -index 1 $units]
    set count [llength $units]
    set order {}
    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
        set part [lrange $units [expr {$stripe * $count / $stripes}] [expr {($stripe + 1) * $count / $stripes - 1}]]
        set eastward [expr {($stripe % 2 == 0) == ($end_side eq "west")}]
        lappend order {*}[lsort -integer [expr {$eastward ? "-increasing" : "-decreasing"}] -index 0 $part]
    }
    return $order
}

# Link units into a chain from a net, returning the last output net
proc link_units {net units} {
    foreach unit $units {
        foreach inst [lindex $unit 2] {
            [$inst findITerm SI] connect $net
            set net [output_net $inst QN]
            set ::last_flop $inst
        }
    }
    return $net
}

# Insert a lockup latch, transparent while clk is low, from a net to a pin
proc lockup {net iterm name} {
    set latch [odb::dbInst_create $::block $::lockup_master $name]
    [$latch findITerm CLK] connect $::clock_net
    [$latch findITerm D] connect $net
    set out [odb::dbNet_create $::block ${name}_q]
    [$latch findITerm Q] connect $out
    $iterm connect $out
    lassign [center_of [$iterm getBBox]] x y
    set spine_x [expr {$x < $::center_x ? $x + 2 * $::dbu : $x - 2 * $::dbu - [$::lockup_master getWidth]}]
    $latch setLocation $spine_x $y
    $latch setPlacementStatus PLACED
    return $latch
}

# Drive an output port from a net through a buffer, replacing any driver that
# the netlist gave it
# The buffer stands at the port's pin, or beside a slice pin that drives the
# net, so that the slice's output cell does not drive the long wire to the
# south edge.
proc drive_port {net port name {source ""}} {
    set port_net [port_net $port]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            if {[$driver isBlock]} {
                $iterm disconnect
                continue
            }
            set input [lindex [lmap pin [$driver getITerms] { if {[$pin isInputSignal]} { set pin } else { continue } }] 0]
            release $input
            $input connect $net
            return $driver
        }
    }
    set buffer [odb::dbInst_create $::block $::port_buffer_master $name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    if {$source eq ""} {
        lassign [center_of [[lindex [[$::block findBTerm $port] getBPins] 0] getBBox]] x y
        $buffer setLocation $x [expr {max($y, 2 * $::dbu)}]
    } else {
        lassign [center_of [$source getBBox]] x y
        $buffer setLocation [expr {$x < $::center_x ? $x + 2 * $::dbu : $x - 2 * $::dbu - [$::port_buffer_master getWidth]}] $y
    }
    $buffer setPlacementStatus PLACED
    return $buffer
}

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set center_x [expr {([$die xMin] + [$die xMax]) / 2}]
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "wab_slice"} {
        lappend slices $inst
    }
}
set spine_left [tcl::mathfunc::max {*}[lmap inst $slices { expr {[[$inst getBBox] xMax] < $center_x ? [[$inst getBBox] xMax] : 0} }]]
set spine_right [tcl::mathfunc::min {*}[lmap inst $slices { expr {[[$inst getBBox] xMin] > $center_x ? [[$inst getBBox] xMin] : [$die xMax]} }]]

# Release the slices' scan pins from the chain that the netlist wires through them
foreach inst $slices {
    foreach iterm [$inst getITerms] {
        if {[string match scan_in* [[$iterm getMTerm] getName]] || [string match scan_out* [[$iterm getMTerm] getName]]} {
            release $iterm
        }
    }
}

# Drop the buffers that placement put on the released nets
# Timing-driven placement buffers the slice-to-slice scan nets of the
# netlist. Once the slices' pins are released those buffers have no driver.
proc driven {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return 1
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return 1
        }
    }
    return 0
}

proc drop_if_empty {net} {
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

set dropped 0
set changed 1
while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set in_net [[$inst findITerm A] getNet]
        if {$in_net ne "NULL" && [driven $in_net]} {
            continue
        }
        set out_net [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        drop_if_empty $in_net
        drop_if_empty $out_net
        incr dropped
        set changed 1
    }
}
puts "scan stitch: dropped $dropped buffers without a driver"

# Permutations of a list
proc permutations {items} {
    if {[llength $items] <= 1} {
        return [list $items]
    }
    set found {}
    foreach item $items {
        foreach rest [permutations [lsearch -all -inline -exact -not $items $item]] {
            lappend found [concat [list $item] $rest]
        }
    }
    return $found
}

# Chains 0 to 7: a band of the top's clk flops from the north, then every slice
# Each band ends at the spine edge nearest its first slice, and the slices
# follow in the order with the shortest hops to the scan_out pin.
set chains 8
set core_units [lsort -integer -decreasing -index 1 [dict get $units clk]]
set count [llength $core_units]
set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lrange $core_units [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    set band_y [expr {([lindex $band 0 1] + [lindex $band end 1]) / 2}]
    set out_pin [center_of [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]]
    set best ""
    foreach side {west east} {
        set band_end [list [expr {$side eq "west" ? $spine_left : $spine_right}] $band_y]
        foreach order [permutations $slices] {
            set cost 0
            set at $band_end
            foreach inst $order {
                set cost [expr {$cost + [distance $at [center_of [[$inst findITerm "scan_in\[$chain\]"] getBBox]]]}]
                set at [center_of [[$inst findITerm "scan_out\[$chain\]"] getBBox]]
            }
            set cost [expr {$cost + [distance $at $out_pin]}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $side $order]
            }
        }
    }
    lassign $best cost side order
    set stripes [expr {2 * max(1, round(([lindex $band 0 1] - [lindex $band end 1]) / (6.0 * $dbu)))}]
    set net [link_units [port_net "scan_in\[$chain\]"] [snake $band $stripes $side]]
    set flops [llength [concat {*}[lmap unit $band { lindex $unit 2 }]]]
    set index 0
    foreach inst $order {
        set latch [lockup $net [$inst findITerm "scan_in\[$chain\]"] scan_lockup_${chain}_$index]
        incr index
        incr lockups
        set net [output_net $inst "scan_out\[$chain\]"]
    }
    drive_port $net "scan_out\[$chain\]" scan_out_buffer_$chain [[lindex $order end] findITerm "scan_out\[$chain\]"]
    puts [format "scan stitch: chain %d has %d top flops, then %s, %d lockup latches, hops %.0f um" $chain $flops \
        [join [lmap inst $order { $inst getName }] " "] [llength $order] [expr {double($cost) / $dbu}]]
}

# Chain 8: the reg_clk flops
set register_units [dict get $units reg_clk]
set net [link_units [port_net "scan_in\[8\]"] [snake $register_units 2 west]]
set register_flops [llength [concat {*}[lmap unit $register_units { lindex $unit 2 }]]]
set last $last_flop
if {[regexp {\.meta(\[[0-9]+\])?\$} [$last getName]]} {
    error "scan stitch: chain 8 ends on the synchronizer stage [$last getName]"
}
drive_port $net "scan_out\[8\]" scan_out_buffer_8
puts "scan stitch: chain 8 has $register_flops reg_clk flops, ending at [$last getName]"
puts "scan stitch: $lockups lockup latches"

# Drop tie cells that lost their last load
foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
        set net [[lindex [$inst getITerms] 0] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            odb::dbInst_destroy $inst
        }
    }
}
global_connect
