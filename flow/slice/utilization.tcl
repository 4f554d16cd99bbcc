# Slice utilization

# Utilization counts standard cells without fill and taps over the core less
# the macros and their 1 um halos. Halos of macros that stand back to back
# overlap, so the blocked area is the union of the boxes.
proc union_area {boxes} {
    set xs [lsort -real -unique [concat {*}[lmap box $boxes { list [lindex $box 0] [lindex $box 2] }]]]
    set ys [lsort -real -unique [concat {*}[lmap box $boxes { list [lindex $box 1] [lindex $box 3] }]]]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set x [lindex $xs $i]
            set y [lindex $ys $j]
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                    set area [expr {$area + ([lindex $xs $i+1] - $x) * ([lindex $ys $j+1] - $y)}]
                    break
                }
            }
        }
    }
    return $area
}

proc report_utilization {stage} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set halo [expr {round(1.0 * $dbu)}]
    set cells 0
    set area 0.0
    set boxes {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {max([$core xMin], [$box xMin] - $halo)}] [expr {max([$core yMin], [$box yMin] - $halo)}] \
                [expr {min([$core xMax], [$box xMax] + $halo)}] [expr {min([$core yMax], [$box yMax] + $halo)}]]
            continue
        }
        if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
            continue
        }
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    set free [expr {([$core dx] * [$core dy] - [union_area $boxes]) / double($dbu * $dbu)}]
    puts [format "%s: %d standard cells, %.1f um2 without fill and taps, utilization %.1f%% of %.1f um2" \
        $stage $cells $area [expr {100.0 * $area / $free}] $free]
}
