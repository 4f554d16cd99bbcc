# wab_top placement

source [file join [file dirname [info script]] setup.tcl]
read_db $build/floorplan.odb
read_constraints

# Place the spine cells
# Timing drives the stations toward their slice pins and the port registers
# toward their edge. The spine is sparse, so the density target only bounds
# local clumps.
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Stitch the scan chains by place
source [file join [file dirname [info script]] scan_stitch.tcl]

# Stop on gaps in the constraints
check_setup -verbose > $reports/place_check_setup.rpt
if {[file size $reports/place_check_setup.rpt] > 0} {
    error "constraint gaps, listed in $reports/place_check_setup.rpt"
}

# Buffer the ports
# Every port that switches meets a buffer and nothing else.
buffer_ports
estimate_parasitics -placement

# Repair slew, load and fanout
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# Save the placed layout
write_db $build/place.odb
write_def $build/place.def

# Report timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
puts "place: wns [format %.1f [worst_slack -max]] ps, tns [format %.1f [total_negative_slack -max]] ps,\
    worst hold [format %.1f [worst_slack -min]] ps"

# Report the worst setup slack at each interface
proc interface_slack {label args} {
    set paths [find_timing_paths -path_delay max {*}$args -group_path_count 1]
    if {[llength $paths] == 0} {
        puts [format "place: %-24s untimed" $label]
        return
    }
    set path [lindex $paths 0]
    puts [format "place: %-24s %8.1f ps  %s -> %s" $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
foreach group {host dram media reg} {
    interface_slack "${group} in" -from [get_ports ${group}_*]
    interface_slack "${group} out" -to [get_ports ${group}_*]
}
foreach slice [lsort [lmap cell [get_cells -filter "ref_name == wab_slice"] {get_full_name $cell}]] {
    interface_slack "$slice in" -to [get_pins $slice/* -filter "direction == input"]
    interface_slack "$slice out" -from [get_pins $slice/* -filter "direction == output"]
}

# Report size and utilization
report_design_area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set rows 0.0
foreach row [$block getRows] {
    set rows [expr {$rows + double([[$row getBBox] dx]) * [[$row getBBox] dy] / ($dbu * $dbu)}]
}
puts [format "place: %d standard cells, %.1f um2 without taps, %.1f%% of %.0f um2 of spine rows" \
    $cells $area [expr {100.0 * $area / $rows}] $rows]

# Report congestion from a trial global route
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt

# Estimate the static drop from the M9 straps
# The kit gives M8 and M9 no resistance, so they take the extraction rules'
# values. Each slice counts 40 mW (its SRAMs' 28 mW and a margin for its logic)
# until the slice's own power figure exists, and the spine's SRAMs count as the
# sign-off limits rate them.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set macro_power {wab_slice 0.040 fakeregfile_64x64 0.0015 fakeram_256x128 0.003}
dict for {master watts} $macro_power {
    foreach cell [get_cells -filter "ref_name == $master"] {
        set_pdnsim_inst_power -inst [get_full_name $cell] -power $watts
    }
}
set_pdnsim_net_voltage -net VDD -voltage 0.63
analyze_power_grid -net VDD -source_type STRAPS
analyze_power_grid -net VSS -source_type STRAPS
