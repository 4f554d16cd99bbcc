# Slice floorplan

set script_dir [file dirname [info script]]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

# Read the netlist
source $script_dir/read.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)

# Leave scan_en free so that shift paths are timed and repaired too
set ::scan_en_free 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }

# Sort cells into macros and standard cells
# Flops are counted at the area of their scan twins, which replace them below.
set tag_rfs {}
set page_rams {}
set std_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {$name eq "fakeregfile_128x64"} {
        lappend tag_rfs $inst
        continue
    }
    if {$name eq "fakeram_256x64"} {
        lappend page_rams $inst
        continue
    }
    if {[regexp {^DFFHQNx([1-3])_(ASAP7_75t_\w+)$} $name -> drive flavor]} {
        set master [$db findMaster SDFHx${drive}_$flavor]
    }
    set std_area [expr {$std_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
proc by_name {insts} {
    lmap pair [lsort -dictionary -index 0 [lmap inst $insts { list [$inst getName] $inst }]] { lindex $pair 1 }
}
set tag_rfs [by_name $tag_rfs]
set page_rams [by_name $page_rams]
puts "floorplan: [llength $tag_rfs] tag register files, [llength $page_rams] page SRAMs, standard cells [format %.1f $std_area] um2 after scan"

# Macro arrangement
# Pins face west in R0 and east in MY. Each pair stands back to back, so the
# pin sides of neighbouring pairs share one channel. The strip west of the
# first pair holds the port logic and the first pin channel.
set halo 1.0
set west_strip 11.88
set tag_channel 11.88
set ram_channel 14.04
set east_channel 6.48
set rf_w 8.36
set rf_h 33.6
set ram_w 16.72
set ram_h 42.0
set middle_min 10.8
set utilization 0.52

set tag_pairs [expr {[llength $tag_rfs] / 2}]
set ram_pairs [expr {[llength $page_rams] / 2}]
set tag_span [expr {$west_strip + $tag_pairs * 2 * $rf_w + ($tag_pairs - 1) * $tag_channel + $east_channel}]
set ram_span [expr {$west_strip + $ram_pairs * 2 * $ram_w + ($ram_pairs - 1) * $ram_channel + $east_channel}]

# Outline from the utilization
# Macros stand flush with the north and south core edges, so only the inner
# sides of their halos lie in the core.
set site_w 0.054
set row_h 0.27
set margin 1.08
set core_w [expr {ceil(max($tag_span, $ram_span) / $site_w) * $site_w}]
set blocked [expr {$tag_pairs * (2 * $rf_w + 2 * $halo) * ($rf_h + $halo) + $ram_pairs * (2 * $ram_w + 2 * $halo) * ($ram_h + $halo)}]
set core_area [expr {$std_area / $utilization + $blocked}]
set core_h [expr {max($core_area / $core_w, $rf_h + $ram_h + 2 * $halo + $middle_min)}]
set core_h [expr {ceil($core_h / (2 * $row_h)) * 2 * $row_h}]
set die_w [expr {$core_w + 2 * $margin}]
set die_h [expr {$core_h + 2 * $margin}]
set free_area [expr {$core_w * $core_h - $blocked}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%% of %.1f um2 outside macros and halos" \
    $die_w $die_h $core_w $core_h [expr {100.0 * $std_area / $free_area}] $free_area]

initialize_floorplan -die_area [list 0 0 $die_w $die_h] \
    -core_area [list $margin $margin [expr {$margin + $core_w}] [expr {$margin + $core_h}]] \
    -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Macro pins must lie on the M4 tracks, which run every 0.048 um from the
# die's origin, and their edges must meet M5 tracks, so every macro corner
# stands on that grid.
set track 0.048
proc on_track {value} {
    expr {floor($value / $::track + 1e-6) * $::track}
}

# Place the tag register files near the north edge
set top [expr {$margin + $core_h}]
set x [expr {$margin + $west_strip}]
set y [on_track [expr {$top - $rf_h}]]
foreach {west_facing east_facing} $tag_rfs {
    set x [on_track $x]
    place_macro -macro_name [$west_facing getName] -location [list $x $y] -orientation R0 -exact
    place_macro -macro_name [$east_facing getName] -location [list [expr {$x + $rf_w}] $y] -orientation MY -exact
    set x [expr {$x + 2 * $rf_w + $tag_channel}]
}

# Place the page SRAMs near the south edge
set x [expr {$margin + $west_strip}]
set y [on_track [expr {$margin + $track}]]
foreach {west_facing east_facing} $page_rams {
    set x [on_track $x]
    place_macro -macro_name [$west_facing getName] -location [list $x $y] -orientation R0 -exact
    place_macro -macro_name [$east_facing getName] -location [list [expr {$x + $ram_w}] $y] -orientation MY -exact
    set x [expr {$x + 2 * $ram_w + $ram_channel}]
}
foreach inst [concat $tag_rfs $page_rams] {
    $inst setPlacementStatus FIRM
}

# Keep M5 off the pin edges of the tag register files
# Their M4 obstruction leaves 0.1 um along the pin edge open, and vias dropped
# there onto the pins from M5 break the spacing to the supply stripes inside.
# Pins are then entered on M4 from the channel.
set m5 [[$db getTech] findLayer M5]
set edge [expr {round(0.1 * $dbu)}]
foreach inst $tag_rfs {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        odb::dbObstruction_create $block $m5 [$box xMin] [$box yMin] [expr {[$box xMin] + $edge}] [$box yMax]
    } else {
        odb::dbObstruction_create $block $m5 [expr {[$box xMax] - $edge}] [$box yMin] [$box xMax] [$box yMax]
    }
}

# Cut rows and insert taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

# Place pins and build the power grid
source $script_dir/pins.tcl
source $script_dir/pdn.tcl

# Swap flops for scan flops
source $script_dir/scan_swap.tcl

# Report and save
report_design_area
write_db $results/floorplan.odb
write_def $results/floorplan.def
