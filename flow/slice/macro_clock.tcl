# Early macro clocks

# Tree nets that may serve as taps, with their driver's place and arrival
proc tree_taps {corner} {
    set taps {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            if {![string match BUF* [[$driver getMaster] getName]] || [string match macro_clock* [$driver getName]]} {
                continue
            }
            set pin [get_pins [$driver getName]/[[$iterm getMTerm] getName]]
            lappend taps [concat [list [$net getName]] [center $driver] [clock_arrival $pin $corner]]
        }
    }
    return $taps
}

# Taps near a macro's buffer whose arrival, with the buffer's own delay, lies
# nearest the target
set macro_tap_reach [expr {$::env(MACRO_TAP_REACH) * $dbu}]
proc near_taps {taps target delay place count} {
    lassign $place px py
    set near {}
    foreach tap $taps {
        lassign $tap net x y arrival
        if {abs($x - $px) + abs($y - $py) <= $::macro_tap_reach} {
            lappend near [list [expr {abs($arrival + $delay - $target)}] $net]
        }
    }
    lmap entry [lrange [lsort -real -index 0 $near] 0 [expr {$count - 1}]] { lindex $entry 1 }
}

proc attach_buffer {buffer net_name} {
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
        unset_dont_touch [get_cells [$buffer getName]]
        $input disconnect
    }
    $input connect [$::block findNet $net_name]
    set_dont_touch [get_cells [$buffer getName]]
}

proc macro_arrival {name corner} {
    set pin [lindex [dict get $::macro_clocks $name] 0]
    clock_arrival [get_pins [[$::block findInst $name] getName]/$pin] $corner
}

# Each macro tries taps in turn, all macros at once, and keeps the one that
# the timer finds nearest its target. The first pass guesses the delay from
# tap to macro, and the second takes it from the first pass's trials. Targets
# follow the registers around each macro, which repairs may have moved.
proc try_taps {trials} {
    set results {}
    set rounds [tcl::mathfunc::max {*}[lmap {name candidates} $trials { llength $candidates }]]
    for {set round 0} {$round < $rounds} {incr round} {
        foreach {name candidates} $trials {
            set net_name [lindex $candidates $round]
            if {$net_name ne ""} {
                attach_buffer [dict get $::macro_buffers $name] $net_name
            }
        }
        estimate_parasitics -placement
        foreach {name candidates} $trials {
            set net_name [lindex $candidates $round]
            if {$net_name ne ""} {
                dict lappend results $name [list [macro_arrival $name ss] $net_name]
            }
        }
    }
    return $results
}

proc choose_macro_taps {} {
    set registers [register_arrivals ss]
    set taps [tree_taps ss]
    set tap_arrival {}
    foreach tap $taps {
        dict set tap_arrival [lindex $tap 0] [lindex $tap 3]
    }
    set delays {}
    foreach name $::macro_names {
        lassign [neighbour_arrival [$::block findInst $name] $registers] around count
        dict set ::macro_targets $name [list $around $count [expr {$around - $::macro_clock_lead - $::macro_clock_headroom}]]
        dict set delays $name $::macro_buffer_delay
    }
    set results {}
    foreach pass {first second} {
        set trials {}
        foreach name $::macro_names {
            set target [lindex [dict get $::macro_targets $name] 2]
            set buffer [dict get $::macro_buffers $name]
            set candidates [near_taps $taps $target [dict get $delays $name] [center $buffer] $::env(MACRO_TAP_TRIALS)]
            dict set trials $name [lmap net_name $candidates {
                if {[dict exists $results $name] && $net_name in [lmap result [dict get $results $name] { lindex $result 1 }]} {
                    continue
                }
                set net_name
            }]
        }
        dict for {name found} [try_taps $trials] {
            foreach result $found {
                dict lappend results $name $result
            }
        }
        foreach name $::macro_names {
            set measured [lmap result [dict get $results $name] {
                expr {[lindex $result 0] - [dict get $tap_arrival [lindex $result 1]]}
            }]
            dict set delays $name [lindex [lsort -real $measured] [expr {[llength $measured] / 2}]]
        }
    }
    foreach name $::macro_names {
        set target [lindex [dict get $::macro_targets $name] 2]
        set ranked [lsort -real -index 0 [lmap result [dict get $results $name] {
            list [expr {abs([lindex $result 0] - $target)}] [lindex $result 1]
        }]]
        attach_buffer [dict get $::macro_buffers $name] [lindex $ranked 0 1]
    }
    estimate_parasitics -placement

    # Macros that share a tap load it more together than in their trials.
    # Those that end off target try again one at a time, with the others on
    # their taps, and from a wider reach.
    for {set round 0} {$round < 2} {incr round} {
        set registers [register_arrivals ss]
        set off 0
        foreach name $::macro_names {
            lassign [neighbour_arrival [$::block findInst $name] $registers] around count
            set target [expr {$around - $::macro_clock_lead - $::macro_clock_headroom}]
            dict set ::macro_targets $name [list $around $count $target]
            set arrival [macro_arrival $name ss]
            if {abs($arrival - $target) <= $::macro_clock_tolerance} {
                continue
            }
            incr off
            set buffer [dict get $::macro_buffers $name]
            set tap [[[$buffer findITerm A] getNet] getName]
            set delay [expr {$arrival - [dict get $tap_arrival $tap]}]
            set ::macro_tap_reach [expr {1.5 * $::env(MACRO_TAP_REACH) * $::dbu}]
            set candidates [near_taps $taps $target $delay [center $buffer] $::env(MACRO_TAP_TRIALS)]
            set ::macro_tap_reach [expr {$::env(MACRO_TAP_REACH) * $::dbu}]
            set found [dict get [try_taps [dict create $name $candidates]] $name]
            set ranked [lsort -real -index 0 [concat [list [list [expr {abs($arrival - $target)}] $tap]] [lmap result $found {
                list [expr {abs([lindex $result 0] - $target)}] [lindex $result 1]
            }]]]
            attach_buffer $buffer [lindex $ranked 0 1]
            estimate_parasitics -placement
        }
        puts "macro clock: $off macros were off target by over $::macro_clock_tolerance ps"
        if {$off == 0} {
            break
        }
    }
}

# Size each macro's buffer down from the strongest until its arrival comes
# nearest the lead. Taps are chosen a little early for this, since a weaker
# buffer can only make a macro later.
proc size_macro_buffers {} {
    set registers [register_arrivals ss]
    set results {}
    foreach master_name $::macro_clock_sizes {
        set master [$::db findMaster $master_name]
        foreach name $::macro_names {
            set buffer [dict get $::macro_buffers $name]
            unset_dont_touch [get_cells [$buffer getName]]
            $buffer swapMaster $master
            set_dont_touch [get_cells [$buffer getName]]
        }
        estimate_parasitics -placement
        foreach name $::macro_names {
            dict lappend results $name [list [macro_arrival $name ss] $master_name]
        }
    }
    foreach name $::macro_names {
        lassign [neighbour_arrival [$::block findInst $name] $registers] around count
        set target [expr {$around - $::macro_clock_lead}]
        set ranked [lsort -real -index 0 [lmap result [dict get $results $name] {
            list [expr {abs([lindex $result 0] - $target)}] [lindex $result 1]
        }]]
        set buffer [dict get $::macro_buffers $name]
        unset_dont_touch [get_cells [$buffer getName]]
        $buffer swapMaster [$::db findMaster [lindex $ranked 0 1]]
        set_dont_touch [get_cells [$buffer getName]]
    }
    detailed_placement
    estimate_parasitics -placement
}

# A buffer of its own drives each macro's clock pins from its tap, so that
# their load of 25 fF a pin stays off the registers' branch.
set macro_clock_master [$db findMaster $::env(MACRO_CLOCK_BUFFER)]
set macro_clock_lead $::env(MACRO_CLOCK_LEAD)
set macro_buffer_delay 45.0
set macro_clock_tolerance 10.0
set macro_clock_headroom 15.0
set macro_clock_sizes [concat $::env(MACRO_CLOCK_BUFFER) $::env(MACRO_CLOCK_SIZES)]
set macro_names [lsort -dictionary [dict keys $macro_clocks]]
set macro_buffers {}
set macro_targets {}
set index 0
foreach name $macro_names {
    set macro [$block findInst $name]
    set buffer [odb::dbInst_create $block $macro_clock_master "macro_clock_buffer_$index"]
    set net [odb::dbNet_create $block "macro_clock_$index"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach pin [dict get $macro_clocks $name] {
        [$macro findITerm $pin] connect $net
    }
    dict set macro_buffers $name $buffer

    # Place the buffer in the pin channel, level with the clock pins
    set pin_box [[$macro findITerm [lindex [dict get $macro_clocks $name] 0]] getBBox]
    set step [expr {2 * $dbu}]
    if {[$macro getOrient] eq "R0"} {
        set x [expr {[$pin_box xMin] - $step - [$macro_clock_master getWidth]}]
    } else {
        set x [expr {[$pin_box xMax] + $step}]
    }
    $buffer setLocation $x [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    incr index
}
detailed_placement
choose_macro_taps
size_macro_buffers
