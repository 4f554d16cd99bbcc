# wab_top layout procedures

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc um {units} {
    format %.3f [expr {double($units) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap {units grid} {
    expr {round(double($units) / $grid) * $grid}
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

# Instances of one master, sorted by name
proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [$inst getName] $inst]
        }
    }
    lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}

proc place_fixed {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts [format "placed %-28s %-4s at (%s, %s)" [$inst getName] $orient [um $x] [um $y]]
}

proc hard_blockage {box} {
    odb::dbBlockage_create [ord::get_db_block] {*}$box
}

# Remove the row pieces inside a box, keeping what lies left and right of it
proc remove_rows {box} {
    lassign $box x0 y0 x1 y1
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set bounds [$row getBBox]
        if {[$bounds yMin] >= $y1 || [$bounds yMax] <= $y0 || [$bounds xMin] >= $x1 || [$bounds xMax] <= $x0} {
            continue
        }
        set site [$row getSite]
        set site_width [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set row_x [$bounds xMin]
        set row_y [$bounds yMin]
        set row_end [$bounds xMax]
        odb::dbRow_destroy $row
        set left_sites [expr {($x0 - $row_x) / $site_width}]
        if {$left_sites > 0} {
            odb::dbRow_create $block ${name}_left $site $row_x $row_y $orient HORIZONTAL \
                $left_sites $site_width
        }
        set right_x [expr {$row_x + int(ceil(double($x1 - $row_x) / $site_width)) * $site_width}]
        set right_sites [expr {($row_end - $right_x) / $site_width}]
        if {$right_sites > 0} {
            odb::dbRow_create $block ${name}_right $site $right_x $row_y $orient HORIZONTAL \
                $right_sites $site_width
        }
    }
}
