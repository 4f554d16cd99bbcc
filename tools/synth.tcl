# Synthesis

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# Read libraries
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef $::env(SYNTH_LEFS)
set_dont_use $::env(SYNTH_DONT_USE)

# Read sources
set sources {}
set list [open $::env(SYNTH_FILES)]
foreach line [split [read $list] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend sources $line
    }
}
close $list
read_rtl -top $top {*}$sources

# Keep registers by name and polarity
# Sign-off and the equivalence checker pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Synthesize
puts "synthesizing $top from [llength $sources] files"
synthesize -stages $out/stages
report_results

# Write netlist and reports
write_netlist $out/$top.v
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 > $out/timing.rpt
write_register_record $out/registers.tsv
puts "wrote $out/$top.v"
