# Scan chain stitching

# Collect the scan flops by place
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set chains 8
set flops [lsort -real -decreasing -index 2 $flops]
set count [llength $flops]
puts "scan stitch: $count scan flops in $chains chains"

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# Chain k takes the k-th band of flops from the north. It runs east along the
# upper half of its band and back west along the lower half, so that both ends
# lie near its pins on the west edge.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set band [lrange $flops $first $last]
    set half [expr {[llength $band] / 2}]
    set order [concat [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]] \
        [lsort -integer -decreasing -index 1 [lrange $band $half end]]]

    set previous [port_net $block "scan_in\[$chain\]"]
    foreach entry $order {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $previous
        set previous [output_net $block $inst]
    }

    # Drive scan_out from the last flop through a new buffer. The drivers that
    # tied the port low go, and so do tie cells that are left without loads.
    set port [port_net $block "scan_out\[$chain\]"]
    foreach iterm [$port getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        set sources {}
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend sources [$pin getNet]
            }
        }
        odb::dbInst_destroy $driver
        foreach net $sources {
            set left [$net getITerms]
            if {[llength $left] == 1} {
                set tie [[lindex $left 0] getInst]
                if {[string match TIE* [[$tie getMaster] getName]]} {
                    odb::dbInst_destroy $tie
                }
            }
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port
    set pin_box [[lindex [$port getBTerms] 0] getBBox]
    $buffer setLocation [expr {[$pin_box xMax] + 2 * $dbu}] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    puts "scan stitch: chain $chain has [llength $order] flops"
}
global_connect
