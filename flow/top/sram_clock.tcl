# wab_top early SRAM clocks

set sram_lead $::env(SRAM_CLOCK_LEAD)
set sram_reach [expr {round($::env(SRAM_CLOCK_REACH) * $dbu)}]
set tap_reach [expr {round($::env(SRAM_TAP_REACH) * $dbu)}]

# The box beside an SRAM's pin edge where the registers that it talks to stand
proc pin_side_box {sram} {
    set box [$sram getBBox]
    if {[$sram getOrient] eq "R0"} {
        set x0 [expr {[$box xMin] - $::sram_reach}]
        set x1 [$box xMin]
    } else {
        set x0 [$box xMax]
        set x1 [expr {[$box xMax] + $::sram_reach}]
    }
    list $x0 [$box yMin] $x1 [$box yMax]
}

# Mean clk arrival of the registers in a box, leaving out those of reg_clk
proc box_arrival {box corner} {
    lassign $box x0 y0 x1 y1
    set sum 0.0
    set count 0
    foreach inst [$::block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [center_of [$inst getBBox]] x y
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1
            && ![catch {clock_arrival [get_pins [$inst getName]/CLK] $corner} arrival]} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    if {$count == 0} {
        error "no registers in the box $box"
    }
    list [expr {$sum / $count}] $count
}

# Ungated nets of the spine's tree, each with its driver's place and arrival
proc spine_taps {corner} {
    set taps {}
    set queue [list [$::block findNet clock_spine_out]]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set driver [lindex [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else { continue } }] 0]
        set inst [$driver getInst]
        lappend taps [list [$net getName] {*}[center_of [$inst getBBox]] \
            [clock_arrival [get_pins [$inst getName]/[[$driver getMTerm] getName]] $corner]]
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$load getMaster] getName]]
                && ![regexp {^(sram|port)_clock} [$load getName]]} {
                lappend queue [[$load findITerm Y] getNet]
            }
        }
    }
    return $taps
}

proc attach {buffer net_name} {
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
        unset_dont_touch [get_cells [$buffer getName]]
        $input disconnect
    }
    $input connect [$::block findNet $net_name]
    set_dont_touch [get_cells [$buffer getName]]
}

proc sram_arrival {name corner} {
    clock_arrival [get_pins $name/[lindex [dict get $::sram_clocks $name] 0]] $corner
}

# Candidate taps near an SRAM's buffer, nearest the target first, leaving out those tried
proc tap_candidates {name taps target delay tried} {
    lassign [center_of [[dict get $::sram_buffers $name] getBBox]] bx by
    set near {}
    foreach tap $taps {
        lassign $tap net x y arrival
        if {abs($x - $bx) + abs($y - $by) <= $::tap_reach && $net ni $tried} {
            lappend near [list [expr {abs($arrival + $delay - $target)}] $net]
        }
    }
    lmap entry [lrange [lsort -real -index 0 $near] 0 [expr {$::env(SRAM_TAP_TRIALS) - 1}]] { lindex $entry 1 }
}

# Give each SRAM the tap whose arrival at its pins lies nearest its target
# All SRAMs try a candidate in each round. The first pass guesses the delay
# from tap to pins, the second takes it from the first pass's trials.
proc choose_sram_taps {} {
    set taps [spine_taps ss]
    set tap_arrival {}
    foreach tap $taps {
        dict set tap_arrival [lindex $tap 0] [lindex $tap 3]
    }
    set targets {}
    set delays {}
    set results {}
    foreach name $::sram_names {
        lassign [box_arrival [pin_side_box [$::block findInst $name]] ss] around count
        dict set targets $name [expr {$around - $::sram_lead}]
        dict set delays $name $::env(SRAM_BUFFER_DELAY)
        dict set results $name {}
    }
    foreach pass {first second} {
        set trials {}
        foreach name $::sram_names {
            set tried [lmap result [dict get $results $name] { lindex $result 1 }]
            dict set trials $name [tap_candidates $name $taps [dict get $targets $name] [dict get $delays $name] $tried]
        }
        for {set round 0} {$round < $::env(SRAM_TAP_TRIALS)} {incr round} {
            set tried 0
            foreach name $::sram_names {
                set net_name [lindex [dict get $trials $name] $round]
                if {$net_name ne ""} {
                    attach [dict get $::sram_buffers $name] $net_name
                    incr tried
                }
            }
            if {$tried == 0} {
                break
            }
            estimate_parasitics -placement
            foreach name $::sram_names {
                set net_name [lindex [dict get $trials $name] $round]
                if {$net_name ne ""} {
                    set arrival [sram_arrival $name ss]
                    dict lappend results $name [list $arrival $net_name]
                    puts [format "sram tap: %s pass %s, %s from %.1f ps gives %.1f ps against %.1f ps" $name $pass \
                        $net_name [dict get $tap_arrival $net_name] $arrival [dict get $targets $name]]
                }
            }
        }
        foreach name $::sram_names {
            set measured [lsort -real [lmap result [dict get $results $name] {
                expr {[lindex $result 0] - [dict get $tap_arrival [lindex $result 1]]}
            }]]
            dict set delays $name [lindex $measured [expr {[llength $measured] / 2}]]
        }
    }
    foreach name $::sram_names {
        set ranked [lsort -real -index 0 [lmap result [dict get $results $name] {
            list [expr {abs([lindex $result 0] - [dict get $targets $name])}] [lindex $result 1]
        }]]
        attach [dict get $::sram_buffers $name] [lindex $ranked 0 1]
    }
    estimate_parasitics -placement
}

# Report each SRAM's clock against the registers beside its pins
proc report_sram_clocks {} {
    foreach corner {ss ff} {
        foreach name $::sram_names {
            lassign [box_arrival [pin_side_box [$::block findInst $name]] $corner] around count
            set arrival [sram_arrival $name $corner]
            set tap [[[dict get $::sram_buffers $name] findITerm A] getNet]
            puts [format "sram clock: %s %-36s tap %-28s %6.1f ps, %4d registers beside at %6.1f ps, lead %5.1f ps" \
                $corner $name [$tap getName] $arrival $count $around [expr {$around - $arrival}]]
        }
    }
}

# A buffer of its own drives each SRAM's clock pins beside them, so that the
# 25 fF of each pin stays off the registers' nets.
set sram_names [lsort -dictionary [dict keys $sram_clocks]]
set sram_buffers {}
set index 0
foreach name $sram_names {
    set sram [$block findInst $name]
    set pin_box [[$sram findITerm [lindex [dict get $sram_clocks $name] 0]] getBBox]
    set master [$db findMaster $::env(SRAM_CLOCK_BUFFER)]
    set step [expr {2 * $dbu}]
    set x [expr {[$sram getOrient] eq "R0" ? [$pin_box xMin] - $step - [$master getWidth] / 2 : [$pin_box xMax] + $step + [$master getWidth] / 2}]
    set net [clock_buffer sram_clock_$index $::env(SRAM_CLOCK_BUFFER) $x [$pin_box yMin]]
    foreach pin [dict get $sram_clocks $name] {
        [$sram findITerm $pin] connect $net
    }
    dict set sram_buffers $name [$block findInst sram_clock_$index]
    incr index
}
detailed_placement
choose_sram_taps
report_sram_clocks
