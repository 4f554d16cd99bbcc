# wab_top design setup

set platform $::env(PLATFORM_DIR)
set build $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports

# Read the physical views and the slow corner
source [file join [file dirname [info script]] lefs.tcl]
source $platform/liberty_suppressions.tcl
source $::env(LAYOUT_HOOKS)
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}

# Load the constraints and wire values
# Estimated wires are priced by the extraction rules, through the tool's hook.
# scan_en stays free in the flow so that shift paths get hold repair too.
proc read_constraints {} {
    set ::scan_en_free 1
    read_sdc $::env(SDC_FILE)
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_by_extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
    set_dont_use $::env(DONT_USE_CELLS)
}
