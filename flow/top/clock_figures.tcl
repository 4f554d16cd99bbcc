# wab_top clock figures

# Clock arrival at a pin in one scene, midway between early and late
proc clock_arrival {pin scene {clock clk}} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no arrival of $clock at [get_full_name $pin] in $scene"
    }
    expr {($early + $late) / 2}
}

# Rising transition at a pin in one scene, midway between early and late
proc clock_transition {pin scene} {
    with_output_to_variable text [list report_slews -scenes $scene -digits 3 $pin]
    if {![regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising transition at [get_full_name $pin] in $scene"
    }
    expr {($early + $late) / 2}
}

# Mean register insertion inside the slice at one corner, for a clock transition
# The slice's file gives the mean at each transition of its timing model's
# index, and the figure between two of them is interpolated.
proc slice_insertion {corner transition} {
    set path [file join $::env(SLICE_INSERTION_DIR) wab_slice_insertion_$corner.txt]
    set file [open $path]
    set points {}
    foreach line [split [string trim [read $file]] "\n"] {
        if {[llength $line] != 2 || ![string is double -strict [lindex $line 0]] || ![string is double -strict [lindex $line 1]]} {
            close $file
            error "not a transition and an insertion in $path: '$line'"
        }
        lappend points $line
    }
    close $file
    if {[llength $points] < 2} {
        error "fewer than two insertion points in $path"
    }
    foreach low [lrange $points 0 end-1] high [lrange $points 1 end] {
        lassign $low low_transition low_insertion
        lassign $high high_transition high_insertion
        if {$transition >= $low_transition && $transition <= $high_transition} {
            return [expr {$low_insertion + ($high_insertion - $low_insertion) \
                * ($transition - $low_transition) / ($high_transition - $low_transition)}]
        }
    }
    error "clock transition $transition ps lies outside the insertion points of $path"
}

# Mean register arrival inside a slice copy: its clock pin's arrival and the
# slice's insertion at the transition there
proc slice_mean_arrival {slice scene corner} {
    set pin [get_pins $slice/clk]
    expr {[clock_arrival $pin $scene] + [slice_insertion $corner [clock_transition $pin $scene]]}
}
