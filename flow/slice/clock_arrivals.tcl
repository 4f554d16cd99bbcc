# Clock arrivals

# Clock arrival at a pin, midway between early and late
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock: no clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

# Buffers that drive clock nets, counted by flavour
proc report_tree_cells {label} {
    set counts {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                dict incr counts [lindex [split $master _] end]
            }
        }
    }
    puts "$label: clock buffers by flavour: [lsort -stride 2 $counts]"
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Registers by place and clock arrival
proc register_arrivals {corner} {
    set block [ord::get_db_block]
    set found {}
    foreach pin [all_registers -clock_pins] {
        set inst [$block findInst [get_full_name [$pin instance]]]
        if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        lappend found [concat [center $inst] [clock_arrival $pin $corner]]
    }
    return $found
}

# The registers around a macro lie in its pin channel, up to 12 um from its
# pin edge, and along its height
set macro_reach [expr {round(12.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
proc neighbour_arrival {macro registers} {
    set box [$macro getBBox]
    if {[$macro getOrient] eq "R0"} {
        set x0 [expr {[$box xMin] - $::macro_reach}]
        set x1 [$box xMin]
    } else {
        set x0 [$box xMax]
        set x1 [expr {[$box xMax] + $::macro_reach}]
    }
    set y0 [expr {[$box yMin] - $::macro_reach / 2}]
    set y1 [expr {[$box yMax] + $::macro_reach / 2}]
    set sum 0.0
    set count 0
    foreach register $registers {
        lassign $register x y arrival
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    if {$count == 0} {
        error "clock: no registers around [$macro getName]"
    }
    list [expr {$sum / $count}] $count
}

# Report each macro's clock against the registers around it, and the
# spread of the registers' own arrivals
proc report_clock_arrivals {stage} {
    set block [ord::get_db_block]
    set macros [lsort -dictionary [lmap inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        $inst getName
    }]]
    foreach corner {ss ff} {
        set registers [register_arrivals $corner]
        set arrivals [lsort -real [lmap register $registers { lindex $register 2 }]]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        puts [format "%s: %s registers %d, clock arrival %.1f to %.1f ps, mean %.1f ps" \
            $stage $corner [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $mean]
        foreach name $macros {
            set macro [$block findInst $name]
            lassign [neighbour_arrival $macro $registers] around count
            foreach iterm [$macro getITerms] {
                if {[[$iterm getMTerm] getName] in {clk rclk}} {
                    break
                }
            }
            set arrival [clock_arrival [get_pins $name/[[$iterm getMTerm] getName]] $corner]
            set tap ""
            set buffer ""
            foreach driver [[$iterm getNet] getITerms] {
                if {[$driver isOutputSignal]} {
                    set buffer [[[$driver getInst] getMaster] getName]
                    set tap [[[[$driver getInst] findITerm A] getNet] getName]
                }
            }
            puts [format "%s: %s %-52s %6.1f ps, %4d registers around %6.1f ps, lead %5.1f ps (tap %s, %s)" \
                $stage $corner $name $arrival $count $around [expr {$around - $arrival}] $tap $buffer]
        }
    }
}
