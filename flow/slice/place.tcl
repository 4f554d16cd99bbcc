# Slice placement

set script_dir [file dirname [info script]]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# Read the floorplan
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $results/floorplan.odb
set ::scan_en_free 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M6 -clock M4-M6

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# Stitch the scan chains by place
source $script_dir/scan_stitch.tcl

# Repair slews, loads and fanout
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Save
write_db $results/place.odb
write_def $results/place.def

# Report timing at the slow corner
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

# Report size and utilization
# Utilization counts standard cells without taps over the core less the macros
# and their 1 um halos. Halos of macros that stand back to back overlap, so the
# blocked area is the union of the boxes.
report_design_area
report_cell_usage -verbose > $reports/place_cells.rpt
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
    if {[string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set free [expr {([$core dx] * [$core dy] - [union_area $boxes]) / double($dbu * $dbu)}]
puts [format "place: %d standard cells, %.1f um2 without taps, utilization %.1f%% of %.1f um2" \
    $cells $area [expr {100.0 * $area / $free}] $free]

# Estimate congestion
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
