# Slice clock tree

set script_dir [file dirname [info script]]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# Read the placement at the slow and the fast corner
define_corners ss ff
foreach lib $::env(LIB_FILES) {
    read_liberty -corner ss $lib
}
foreach lib $::env(LIB_FILES_FF) {
    read_liberty -corner ff $lib
}
read_db $results/place.odb
set ::scan_en_free 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M6 -clock M4-M6

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Price clock wires as M5
# The platform's clock wire value is for thin layers, and the tree is routed
# on M4 to M6. Every estimated wire is then priced by the extraction rules,
# through the tool's hook.
set_wire_rc -clock -layer M5
source $::env(LAYOUT_HOOKS)
estimate_by_extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# Take the macro clock pins off the tree
# The tree builder would give the macros a branch of their own. They go back
# onto the register tree after it is built, early by the macros' hold time.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
            dict lappend macro_clocks [$inst getName] [[$iterm getMTerm] getName]
            $iterm disconnect
        }
    }
}
puts "cts: [dict size $macro_clocks] macros with [llength [concat {*}[dict values $macro_clocks]]] clock pins taken off the tree"

source $script_dir/clock_arrivals.tcl

# Build the tree from the clock pin, with the grade's buffers only
clock_tree_synthesis -max_skew $::env(CTS_MAX_SKEW) -buf_list $::env(CTS_BUFFERS)
report_cts -out_file $reports/cts.rpt
report_tree_cells "cts: tree built"

# Port budgets follow the tree
# The wires are estimated first, so that the register nearest the mean
# arrival, from which the budgets count, is chosen on them.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Order the scan chains by clock arrival
source $script_dir/scan_order.tcl

# Hang the macros on the register tree
source $script_dir/macro_clock.tcl

# Repair setup at both corners
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# Retune the macro clocks to the repaired registers
choose_macro_taps
size_macro_buffers
report_clock_arrivals cts

# Repair hold at both corners
# The delay cells fall under the weakest sizes that stay out of the netlist,
# yet one of them does the work of two buffers on a short path, so they are
# freed for hold alone. The margin is small here, since hold is repaired again
# on the global routes.
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use [get_lib_cells $::env(HOLD_CELLS)]
detailed_placement
optimize_mirroring
check_placement -verbose

# Save
write_db $results/cts.odb
write_def $results/cts.def

# Report the tree and timing at both corners
estimate_parasitics -placement
report_clock_arrivals cts
report_clock_latency
report_clock_skew
foreach corner {ss ff} {
    puts "cts: corner $corner"
    report_checks -path_delay max -scenes $corner -format end -group_path_count 5
    report_checks -path_delay min -scenes $corner -format end -group_path_count 5
    report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/cts_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 3 > $reports/cts_hold_$corner.rpt
}
report_tns
report_wns
report_tns -min
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_design_area
report_cell_usage -verbose > $reports/cts_cells.rpt
source $script_dir/utilization.tcl
report_utilization cts

# Count the hold buffers
set hold_buffers 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        incr hold_buffers
    }
}
puts "cts: $hold_buffers hold buffers"
report_tree_cells "cts: after repair"
