# Setup slack of the slice's clock-gate enables and register-file inputs

# Read the routed slice at the slow corner
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(GROUPS_DB)
set ::clock_tree_built 1
read_sdc $::env(GROUPS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(GROUPS_SPEF)

# Report each group's worst end
proc report_group {label pins} {
    if {[llength $pins] == 0} {
        puts "slice groups: $label: no pins"
        return
    }
    set worst ""
    set worst_pin ""
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack eq "INF"} {
            continue
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_pin [get_full_name $pin]
        }
    }
    puts [format "slice groups: %-34s %5d pins, worst %8.1f ps at %s" $label [llength $pins] $worst $worst_pin]
}

report_group "clock-gate enables" [get_pins -hierarchical */ENA -filter "direction == input"]
report_group "register-file read addresses" [get_pins -hierarchical *u_tag_rf.u_macro/raddr_in*]
report_group "register-file write inputs" [get_pins -hierarchical *u_tag_rf.u_macro/w*_in*]
report_group "register-file read enables" [get_pins -hierarchical *u_tag_rf.u_macro/ren_in]
report_group "page SRAM inputs" [get_pins -hierarchical *u_page_ram.u_macro/*_in*]
report_group "registers" [get_pins -hierarchical */D]
