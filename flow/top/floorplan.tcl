# wab_top floorplan

# Monitor keep-out
# Its place follows the package's hotspot. MONITOR names the slice that it
# lies beside and its centre in die coordinates, in microns. The spine is
# sized for a routing gap of 4.32 um between the halo and that slice.
lassign $::env(MONITOR) monitor_slice monitor_x monitor_y
set monitor_size 20.0
set monitor_halo 5.0
set monitor_gap 4.32

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] common.tcl]

# Read the netlist
read_verilog $::env(NETLIST)
link_design wab_top
read_constraints

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Swap flops for scan flops
source [file join [file dirname [info script]] scan_swap.tcl]

# Find the slices and the spine SRAMs
set slices [instances_of wab_slice]
set staging [instances_of fakeregfile_64x64]
set zone [instances_of fakeram_256x128]
if {[llength $slices] != 4 || [llength $staging] != 4 || [llength $zone] != 1} {
    error "expected 4 slices, 4 staging register files and 1 zone SRAM, found\
        [llength $slices], [llength $staging] and [llength $zone]"
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width [$slice_master getWidth]
set slice_height [$slice_master getHeight]
puts "slice abstract [um $slice_width] x [um $slice_height] um"

# Size the outline
# The spine's west half holds the routing gap, the keep-out with its halo and a
# margin to the axis. The spine is centred, so the east half is alike.
set monitor_total [expr {$monitor_size + 2 * $monitor_halo}]
set axis_margin 1.68
set channel_width 5.376
if {$channel_width > 12.0} {
    error "slice channel of $channel_width um is wider than 12 um"
}
set x_grid [dbu 0.432]
set y_grid [dbu 0.192]
set spine_width [snap [dbu [expr {2 * ($monitor_gap + $monitor_total + $axis_margin)}]] $x_grid]
set channel [snap [dbu $channel_width] $y_grid]
set slice_pitch_y [snap [expr {$slice_height + $channel}] $y_grid]
set die_width [expr {2 * $slice_width + $spine_width}]
set die_height [expr {$slice_pitch_y + $slice_height}]
set spine_left $slice_width
set spine_right [expr {$slice_width + $spine_width}]
set center_x [expr {$die_width / 2}]
set center_y [expr {$die_height / 2}]
puts "die [um $die_width] x [um $die_height] um, spine [um $spine_width] um, channels\
    [um [expr {$slice_pitch_y - $slice_height}]] um"

# Create the die and rows
initialize_floorplan -die_area [list 0 0 [um $die_width] [um $die_height]] \
    -core_area [list 0 0 [um $die_width] [um $die_height]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Place the slices
# East slices are R0 and west slices MY, so that every slice's pin edge faces the spine.
set quadrants {}
foreach inst $slices {
    if {![regexp {_(n|s)(e|w)$} [$inst getName] -> row side]} {
        error "slice [$inst getName] does not name its quadrant"
    }
    set x [expr {$side eq "e" ? $spine_right : 0}]
    set y [expr {$row eq "n" ? $slice_pitch_y : 0}]
    place_fixed $inst $x $y [expr {$side eq "e" ? "R0" : "MY"}]
    dict set quadrants $row$side $inst
}

# Find the monitor keep-out
# The halo must lie in the named slice's half of the spine, within the slice's
# height, at least 4 um from its edge, so that the slice's M4 pins facing it
# can leave on M5 to the north or south.
set monitor_inst [dict get $quadrants $monitor_slice]
set monitor_side [string index $monitor_slice 1]
set half_total [expr {[dbu $monitor_total] / 2}]
set monitor_box [list [expr {[dbu $monitor_x] - $half_total}] [expr {[dbu $monitor_y] - $half_total}] \
    [expr {[dbu $monitor_x] + $half_total}] [expr {[dbu $monitor_y] + $half_total}]]
lassign $monitor_box mx0 my0 mx1 my1
set slice_box [$monitor_inst getBBox]
if {$monitor_side eq "w"} {
    set gap [expr {$mx0 - [$slice_box xMax]}]
    set in_half [expr {$mx1 <= $center_x}]
} else {
    set gap [expr {[$slice_box xMin] - $mx1}]
    set in_half [expr {$mx0 >= $center_x}]
}
if {$gap < [dbu 4.0] || !$in_half} {
    error "monitor halo is [um $gap] um from [$monitor_inst getName] (at least 4.0) and in its half of the spine: $in_half"
}
if {$my0 < [$slice_box yMin] || $my1 > [$slice_box yMax]} {
    error "monitor keep-out does not lie beside [$monitor_inst getName]"
}
proc overlaps_monitor {box} {
    lassign $box bx0 by0 bx1 by1
    lassign $::monitor_box x0 y0 x1 y1
    expr {$bx0 < $x1 && $x0 < $bx1 && $by0 < $y1 && $y0 < $by1}
}
proc instance_box {inst} {
    set bounds [$inst getBBox]
    list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]
}

# Place the zone SRAM
# It stands on the spine's axis in the south, pins west toward the allocator,
# with the DRAM and media logic on either side of it. Where the keep-out takes
# that place, it moves into the other half of the spine, against that half's
# station column, mirrored so that its pins face the axis and the logic beside
# the keep-out. It then stands over most of the DRAM and media pins, so it is
# raised to leave a band below it for their port registers.
set zone_inst [lindex $zone 0]
set zone_width [[$zone_inst getMaster] getWidth]
set zone_height [[$zone_inst getMaster] getHeight]
set zone_x [snap [expr {$center_x - $zone_width / 2}] $x_grid]
set zone_y [snap [dbu 0.96] $y_grid]
set zone_orient R0
if {[overlaps_monitor [list $zone_x $zone_y [expr {$zone_x + $zone_width}] [expr {$zone_y + $zone_height}]]]} {
    set station_depth [dbu 10.8]
    if {$monitor_side eq "e"} {
        set zone_x [expr {int(ceil(double($spine_left + $station_depth) / $x_grid)) * $x_grid}]
        set zone_orient MY
    } else {
        set zone_x [expr {int(floor(double($spine_right - $station_depth - $zone_width) / $x_grid)) * $x_grid}]
    }
    set zone_y [snap [dbu 15.36] $y_grid]
}
place_fixed $zone_inst $zone_x $zone_y $zone_orient

# Place the staging register files
# Two pairs on the spine's axis, MY beside R0, with their pins facing across a
# shared channel that carries the write data down from the ingress and the
# read data on south. The block is centred on the die unless the zone SRAM reaches that
# far, and then sits right above it.
set staging_channel [dbu 10.8]
set staging_gap [dbu 1.92]
set staging_margin [dbu 1.92]
set rf_width [[[lindex $staging 0] getMaster] getWidth]
set rf_height [[[lindex $staging 0] getMaster] getHeight]
set staging_height [expr {2 * $rf_height + $staging_gap}]
set lower_y [expr {max($center_y - $staging_height / 2, $zone_y + $zone_height + $staging_margin)}]
set lower_y [snap $lower_y $y_grid]
set upper_y [snap [expr {$lower_y + $rf_height + $staging_gap}] $y_grid]
set left_x [snap [expr {$center_x - $staging_channel / 2 - $rf_width}] $x_grid]
set right_x [snap [expr {$center_x + $staging_channel / 2}] $x_grid]
foreach inst $staging x [list $left_x $right_x $left_x $right_x] \
    y [list $upper_y $upper_y $lower_y $lower_y] orient {MY R0 MY R0} {
    place_fixed $inst $x $y $orient
}

# Keep the slice channels plain
foreach side {w e} {
    set x0 [expr {$side eq "w" ? 0 : $spine_right}]
    set box [list $x0 $slice_height [expr {$x0 + $slice_width}] $slice_pitch_y]
    hard_blockage $box
    remove_rows $box
}

# Block the monitor keep-out
foreach inst [concat $staging $zone] {
    if {[overlaps_monitor [instance_box $inst]]} {
        error "monitor keep-out overlaps [$inst getName]"
    }
}
hard_blockage $monitor_box
remove_rows $monitor_box
foreach layer {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$monitor_box
}
puts "monitor halo at ([um $mx0], [um $my0]), [um $gap] um from [$monitor_inst getName]"

# Keep each slice's station at its pin rows
# Left alone, the placer spreads half of every station up to 60 um into the
# spine, where the budget counts a register at the slice pins. The regions are
# inclusive, so other logic may share them. Beside the monitor the station
# column stops at the halo, and the registers of the pins that face it get a
# box beyond the halo, clear of the spine's SRAMs.
set station_depth [dbu 10.8]
dict for {quadrant inst} $quadrants {
    set side [string index $quadrant 1]
    set bounds [$inst getBBox]
    set y0 [$bounds yMin]
    set y1 [$bounds yMax]
    if {$side eq "e"} {
        set edge [$bounds xMin]
        set inward [expr {-$station_depth}]
    } else {
        set edge [$bounds xMax]
        set inward $station_depth
    }
    set column [list [expr {min($edge, $edge + $inward)}] [expr {max($edge, $edge + $inward)}]]
    set columns [list [list [lindex $column 0] $y0 [lindex $column 1] $y1]]
    if {$inst eq $monitor_inst} {
        set beyond [expr {$side eq "e" ? $mx0 : $mx1}]
        set reach [list [expr {min($beyond, $beyond + $inward)}] [expr {max($beyond, $beyond + $inward)}]]
        foreach macro [concat $staging $zone] {
            lassign [instance_box $macro] bx0 by0 bx1 by1
            if {$by0 < $my1 && $my0 < $by1} {
                if {$side eq "e" && $bx1 > [lindex $reach 0] && $bx0 < $beyond} {
                    lset reach 0 [expr {$bx1 + [dbu 0.432]}]
                }
                if {$side eq "w" && $bx0 < [lindex $reach 1] && $bx1 > $beyond} {
                    lset reach 1 [expr {$bx0 - [dbu 0.432]}]
                }
            }
        }
        set columns [list [list [lindex $column 0] $y0 [lindex $column 1] $my0] \
            [list [lindex $column 0] $my1 [lindex $column 1] $y1] \
            [list [lindex $reach 0] $my0 [lindex $reach 1] $my1]]
        puts "station region $quadrant: box beyond the halo [um [lindex $reach 0]] to [um [lindex $reach 1]] um"
    }
    set region [odb::dbRegion_create $block station_$quadrant]
    $region setRegionType INCLUSIVE
    foreach column $columns {
        odb::dbBox_create $region {*}$column
    }
    set group [odb::dbGroup_create $region station_$quadrant]
    set members 0
    foreach cell [$block getInsts] {
        if {[string match "u_station_$quadrant.*" [$cell getName]]} {
            $group addInst $cell
            incr members
        }
    }
    if {$members == 0} {
        error "no cells of u_station_$quadrant for its region"
    }
    puts "station region $quadrant: $members cells in [llength $columns] boxes"
}

# Cut the rows at the macros and insert taps
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -distance 25 \
    -halo_width_x 1.0 -halo_width_y 1.0

# Route top signals on M2 to M7
set_routing_layers -signal M2-M7 -clock M4-M7

# Build the power grid
source [file join [file dirname [info script]] pdn.tcl]

# Place the pins clear of the grid
source [file join [file dirname [info script]] pins.tcl]

# Save the floorplan
write_db $build/floorplan.odb
write_def $build/floorplan.def
report_design_area
