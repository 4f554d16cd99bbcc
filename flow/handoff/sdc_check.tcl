# Hand-off timing of one mode and corner

set design $::env(CHECK_DESIGN)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set check $::env(CHECK_PATH)
set views $::env(CHECK_VIEWS)
set out $::env(CHECK_OUT)
set side [dict get {setup max hold min} $check]
file mkdir $out
puts "sdc check: $design $mode $corner $check from $views"

# Read the hand-off views
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
set_cmd_units -time ps -capacitance fF
read_verilog $views/$design.v
link_design $design
read_sdc $views/${design}_$corner.$mode.sdc
read_spef $views/${design}_$corner.spef

# Report the annotation and the worst paths
report_parasitic_annotation
report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
    > $out/${design}_${mode}_${corner}_$check.rpt
report_checks -path_delay $side -group_path_count 5 -format end
puts [format "sdc check: %s %s %s %s worst slack %.3f ps" $design $mode $corner $check [worst_slack -$side]]
