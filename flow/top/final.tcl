# wab_top final views

source [file join [file dirname [info script]] scenes.tcl]
set final $build/final
file mkdir $final
read_db $build/hold.odb
load_scenes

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
read_spef $final/wab_top_ss.spef
read_modes

# Report timing of both modes at both corners
report_scenes final "on extracted wires"
foreach scene $scenes {
    report_checks -path_delay max -scenes $scene -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/final_setup_$scene.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 10 -digits 3 > $reports/final_hold_$scene.rpt
}
foreach corner {ss ff} {
    set scene func_$corner
    set spine [mean_clock_arrival clk $scene]
    puts [format "final: %s spine registers at %.1f ps on average" $corner $spine]
    foreach slice {u_slice_ne u_slice_nw u_slice_se u_slice_sw} {
        set pin [get_pins $slice/clk]
        set transition [clock_transition $pin $scene]
        set mean [slice_mean_arrival $slice $scene $corner]
        puts [format "final: %s %s clock pin at %.1f ps with %.1f ps transition, registers at %.1f ps, %+.1f ps from the spine's mean" \
            $corner $slice [clock_arrival $pin $scene] $transition $mean [expr {$mean - $spine}]]
    }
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
        if {![catch {clock_arrival $pin func_$corner} arrival]} {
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
set hold_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|TAPCELL)} [$master getName]]} {
        continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[string match hold* [$inst getName]]} {
        dict incr hold_masters [$master getName]
    }
    foreach {kind pattern} {hold_cells hold* lockup_latches scan_lockup* clock_buffers clk*} {
        if {[string match $pattern [$inst getName]]} {
            dict incr counts $kind
        }
    }
}
puts [format "final: %d standard cells, %.1f um2 without fill and taps; %s" $cells $area \
    [join [lmap {kind count} $counts { format "%d %s" $count [string map {_ " "} $kind] }] ", "]]
puts "final: hold cells by master: [join [lmap {master count} [lsort -stride 2 -index 0 $hold_masters] { format "%d %s" $count $master }] ", "]"
