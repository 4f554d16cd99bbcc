# wab_top early clocks of the input port registers

set port_lead $::env(PORT_CLOCK_LEAD)
set port_max_lead $::env(PORT_CLOCK_MAX_LEAD)
set port_tap_reach [expr {round($::env(PORT_TAP_REACH) * $dbu)}]

# Registers whose data pin an input port reaches through buffers alone
proc input_port_registers {} {
    set found {}
    foreach bterm [$::block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk reg_clk} || [$bterm getNet] eq "NULL"} {
            continue
        }
        set queue [list [$bterm getNet]]
        while {[llength $queue] > 0} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(BUF|HB)} $master]} {
                    lappend queue [[$inst findITerm Y] getNet]
                } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
                    dict set found [$inst getName] 1
                }
            }
        }
    }
    dict keys $found
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# The clock gate ahead of a register, through the buffers of its subtree
proc gate_of {name} {
    set inst [net_driver [[[$::block findInst $name] findITerm CLK] getNet]]
    while {$inst ne ""} {
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return $inst
        }
        if {![string match BUF* $master]} {
            return ""
        }
        set inst [net_driver [[$inst findITerm A] getNet]]
    }
    return ""
}

# The registers below a clock gate
proc gate_registers {gate} {
    set found {}
    set queue [list [[$gate findITerm GCLK] getNet]]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend queue [[$inst findITerm Y] getNet]
            } elseif {[string match SDFH* $master]} {
                lappend found [$inst getName]
            }
        }
    }
    return $found
}

proc group_arrival {names corner} {
    set sum 0.0
    foreach name $names {
        set sum [expr {$sum + [clock_arrival [get_pins $name/CLK] $corner]}]
    }
    expr {$sum / [llength $names]}
}

# Gates whose registers take input ports, and nothing else
set port_registers [input_port_registers]
set port_gates {}
foreach name $port_registers {
    set gate [gate_of $name]
    if {$gate ne ""} {
        dict set port_gates [$gate getName] 1
    }
}
set early_gates {}
foreach name [lsort [dict keys $port_gates]] {
    set gate [$block findInst $name]
    set registers [gate_registers $gate]
    set others [llength [lmap register $registers { if {$register in $port_registers} { continue }; set register }]]
    if {$others <= $::env(PORT_GATE_OTHERS) * [llength $registers] / 100.0} {
        dict set early_gates $name $registers
        puts "port clock: $name clocks [llength $registers] registers, $others of them without an input port"
    } else {
        puts "port clock: $name also clocks $others registers without an input port, so it stays"
    }
}
puts "port clock: [llength $port_registers] input port registers, [dict size $early_gates] clock gates of their own"

# Give each such gate a buffer of its own beside its clock pin
set port_buffers {}
set index 0
foreach name [dict keys $early_gates] {
    set gate [$block findInst $name]
    set clock_pin [$gate findITerm CLK]
    lassign [center_of [$clock_pin getBBox]] x y
    set old_net [$clock_pin getNet]
    set new_net [clock_buffer port_clock_$index $::env(PORT_CLOCK_BUFFER) $x [expr {$y + 0.27 * $dbu}] $old_net]
    $clock_pin disconnect
    $clock_pin connect $new_net
    dict set port_buffers $name [$block findInst port_clock_$index]
    incr index
}
detailed_placement
estimate_parasitics -placement

# Tap each buffer where its registers come out the lead ahead of the spine's mean
# Each trial moves one buffer to another tap near it, nearest the wanted tap
# arrival first. The best trial stays, and one that leads the mean by more than
# the largest lead is taken only when no other is left.
proc choose_port_taps {} {
    set taps [spine_taps ss]
    set target [expr {[mean_clock_arrival clk ss] - $::port_lead}]
    dict for {name registers} $::early_gates {
        set buffer [dict get $::port_buffers $name]
        set before [group_arrival $registers ss]
        set buffer_input [clock_arrival [get_pins [$buffer getName]/A] ss]
        set wanted [expr {$buffer_input - ($before - $target)}]
        lassign [center_of [$buffer getBBox]] bx by
        set near {}
        foreach tap $taps {
            lassign $tap net x y arrival
            if {abs($x - $bx) + abs($y - $by) <= $::port_tap_reach} {
                lappend near [list [expr {abs($arrival - $wanted)}] $net $arrival]
            }
        }
        set trials [lrange [lsort -real -index 0 $near] 0 [expr {$::env(PORT_TAP_TRIALS) - 1}]]
        set results {}
        foreach trial $trials {
            attach $buffer [lindex $trial 1]
            estimate_parasitics -placement
            set arrival [group_arrival $registers ss]
            set score [expr {abs($arrival - $target)}]
            if {$target + $::port_lead - $arrival > $::port_max_lead} {
                set score [expr {$score + 1000.0}]
            }
            lappend results [list $score [lindex $trial 1] $arrival]
            puts [format "port clock: %s on %s from %.1f ps, registers at %.1f ps against %.1f ps" \
                $name [lindex $trial 1] [lindex $trial 2] $arrival $target]
        }
        if {![llength $results]} {
            error "port clock: no tap of the spine within reach of $name"
        }
        attach $buffer [lindex [lsort -real -index 0 $results] 0 1]
        estimate_parasitics -placement
    }
}

proc report_port_clocks {} {
    foreach corner {ss ff} {
        set mean [mean_clock_arrival clk $corner]
        dict for {name registers} $::early_gates {
            set tap [[[dict get $::port_buffers $name] findITerm A] getNet]
            puts [format "port clock: %s %-32s tap %-26s %4d registers at %6.1f ps, %+5.1f ps from the mean of %.1f ps" \
                $corner $name [$tap getName] [llength $registers] [group_arrival $registers $corner] \
                [expr {[group_arrival $registers $corner] - $mean}] $mean]
        }
    }
}

choose_port_taps
report_port_clocks
