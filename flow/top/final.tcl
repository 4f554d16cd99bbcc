# wab_top final views

source [file join [file dirname [info script]] corners.tcl]
set final $build/final
file mkdir $final
read_db $build/route.odb
read_constraints 1

# Write the layout before extraction, which drops the router's patches
write_db $final/wab_top.odb
write_def $final/wab_top.def
write_verilog -remove_cells {FILLER* TAPCELL*} $final/wab_top.v

# Extract
# The kit has one set of extraction rules, so the corners share the result.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {ss tt ff} {
    write_spef $final/wab_top_$corner.spef
}
read_spef -corner ss $final/wab_top_ss.spef
read_spef -corner ff $final/wab_top_ff.spef

# Report timing at both corners
foreach corner {ss ff} {
    report_checks -path_delay max -scenes $corner -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/final_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 3 > $reports/final_hold_$corner.rpt
    puts [format "final: %s wns %.1f ps, tns %.1f ps, worst hold %.1f ps, hold tns %.1f ps" $corner \
        [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
        [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
    set slices [lmap slice {u_slice_ne u_slice_nw u_slice_se u_slice_sw} { format %.1f [clock_arrival [get_pins $slice/clk] $corner] }]
    puts [format "final: %s slice clock pins at %s ps, %.1f ps inside; spine registers at %.1f ps on average" \
        $corner [join $slices " "] [slice_insertion $corner] [mean_clock_arrival clk $corner]]
}
report_clock_skew -include_internal_latency
report_clock_skew -hold -include_internal_latency

# Report the spread of clk over the spine's flops
foreach corner {ss ff} {
    set arrivals {}
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] is_macro] || ![string match SDFH* [get_property [$pin instance] ref_name]]} {
            continue
        }
        if {![catch {clock_arrival $pin $corner} arrival]} {
            lappend arrivals $arrival
        }
    }
    set arrivals [lsort -real $arrivals]
    puts [format "final: %s clk at %d flops from %.1f to %.1f ps, spread %.1f ps" $corner [llength $arrivals] \
        [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_design_area

# Count the standard cells without fill and taps
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
set counts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|TAPCELL)} [$master getName]]} {
        continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    foreach {kind pattern} {hold_buffers hold* lockup_latches scan_lockup* clock_buffers clk*} {
        if {[string match $pattern [$inst getName]]} {
            dict incr counts $kind
        }
    }
}
puts [format "final: %d standard cells, %.1f um2 without fill and taps; %s" $cells $area \
    [join [lmap {kind count} $counts { format "%d %s" $count [string map {_ " "} $kind] }] ", "]]
