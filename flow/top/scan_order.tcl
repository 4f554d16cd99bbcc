# wab_top scan chain order by clock arrival

# Placement stitched each chain's band of spine flops in stripes, so that a
# flop often shifts into a neighbour on a later branch of the tree, and every
# such hop takes a hold cell in shift. Each chain keeps its band and its way
# into the slices, but now visits the band from the latest clock at FF to the
# earliest, in steps of a few ps, and from west to east within a step. A
# synchronizer's two stages stay together, first stage ahead.
set scan_step $::env(SCAN_ORDER_STEP)

# Find the scan input that a net reaches directly or through buffers and inverters
proc next_scan_input {net} {
    set queue [list $net]
    for {set depth 0} {$depth < 4 && [llength $queue] > 0} {incr depth} {
        set found {}
        set next {}
        foreach net $queue {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
                    lappend found $iterm
                } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        if {[llength $found] > 1} {
            error "scan order: [llength $found] scan inputs behind one net"
        }
        if {[llength $found] == 1} {
            return [lindex $found 0]
        }
        set queue [lmap net $next { if {$net eq "NULL"} { continue }; set net }]
    }
    return ""
}

proc is_first_stage {inst} {
    regexp {\.meta(\[[0-9]+\])?\$} [$inst getName]
}

# Reorder one chain's band of spine flops, up to its first lockup latch
proc reorder_chain {chain} {
    set block [ord::get_db_block]
    set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set iterm [next_scan_input $head]
    if {$iterm eq ""} {
        error "scan order: nothing behind scan_in\[$chain\]"
    }
    set head [$iterm getNet]
    set units {}
    set unit {}
    while {[[[$iterm getInst] getMaster] getName] ne "DLLx1_ASAP7_75t_R"} {
        set inst [$iterm getInst]
        lappend unit $inst
        if {![is_first_stage $inst]} {
            lassign [center_of [$inst getBBox]] x y
            lappend units [list $unit $x $y [clock_arrival [get_pins [[lindex $unit 0] getName]/CLK] ff]]
            set unit {}
        }
        set iterm [next_scan_input [[$inst findITerm QN] getNet]]
        if {$iterm eq ""} {
            error "scan order: chain $chain stops at [$inst getName] before its lockup latch"
        }
    }
    if {[llength $unit]} {
        error "scan order: chain $chain puts the first stage [[lindex $unit 0] getName] last"
    }
    set latch_input $iterm

    # Take the band apart and stitch it again, latest clock first
    foreach entry $units {
        foreach inst [lindex $entry 0] {
            [$inst findITerm SI] disconnect
        }
    }
    $latch_input disconnect
    set order [lsort -decreasing -command {apply {{a b} {
        expr {int(floor([lindex $a 3] / $::scan_step)) - int(floor([lindex $b 3] / $::scan_step))}
    }}} [lsort -integer -index 1 $units]]
    set net $head
    set later 0.0
    set arrival [lindex $order 0 3]
    foreach entry $order {
        foreach inst [lindex $entry 0] {
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
        }
        set later [expr {max($later, [lindex $entry 3] - $arrival)}]
        set arrival [lindex $entry 3]
    }
    $latch_input connect $net
    puts [format "scan order: chain %d has %d spine units, clock %.1f to %.1f ps at FF, at most %.1f ps later from one unit to the next" \
        $chain [llength $order] [lindex $order 0 3] [lindex $order end 3] $later]
}

for {set chain 0} {$chain < 8} {incr chain} {
    reorder_chain $chain
}

# Remove buffers and inverters that drove scan inputs alone
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [$output getSigType] eq "CLOCK"} {
            continue
        }
        if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
            set found 1
        }
    }
}
puts "scan order: $removed buffers and inverters without loads removed"
