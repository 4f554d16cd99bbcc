# wab_top setup at both corners

set platform $::env(PLATFORM_DIR)
set build $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports

# Read the physical views, the slow corner for setup and the fast for hold
source [file join [file dirname [info script]] lefs.tcl]
source $platform/liberty_suppressions.tcl
source $::env(LAYOUT_HOOKS)
source $::env(TOP_HOOKS)
define_corners ss ff
foreach lib $::env(LIB_FILES) {
    read_liberty -corner ss $lib
}
foreach lib $::env(LIB_FILES_FF) {
    read_liberty -corner ff $lib
}

# Load the constraints and wire values
# scan_en stays free in the flow so that shift paths get hold repair too.
# Its setup to the scan flops in func mode, at the core port budget, does
# not exist on silicon, since func holds scan_en low. Shift mode gives it 3 ns.
# Clock wires are priced as M5, which carries the trunk and most of the tree,
# and every estimated wire by the extraction rules, through the tool's hook.
proc read_constraints {{tree_built 0}} {
    set ::scan_en_free 1
    set ::clock_tree_built $tree_built
    read_sdc $::env(SDC_FILE)
    set_false_path -setup -from [get_ports scan_en]
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_by_extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
    set_dont_use $::env(DONT_USE_CELLS)

    # Route top signals on M2 to M7, pins on M1, and leave M8 and M9 to supply
    set_routing_layers -signal M2-M7 -clock M4-M7
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
}

proc center_of {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

source [file join [file dirname [info script]] clock_figures.tcl]
