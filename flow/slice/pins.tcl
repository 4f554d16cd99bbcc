# Slice pins

# Pin groups from north to south
# Every pin lies on the west edge, which faces the spine in R0. The order
# follows the data flow: lookups at the north, fill and page data at the south.
set pin_order {
    lk_req_valid lk_req_write lk_req_id* lk_req_sector* lk_req_set* lk_req_tag*
    lk_credit lk_rsp_valid lk_rsp_id* lk_rsp_hit lk_rsp_way* lk_age_hold
    cfg_* sts_* rst_n scan_en
    ack_* rd_* fill_valid fill_data* pg_ready pg_credit pg_valid pg_first pg_last pg_data*
}
set pin_length 0.24
set pin_width {M4 0.024 M6 0.032}
set edge_low [expr {$margin + 0.5}]
set edge_high [expr {$die_h - $margin - 0.5}]

proc place_edge_pin {name layer y} {
    place_pin -pin_name $name -layer $layer -location [list 0 $y] \
        -pin_size [list $::pin_length [dict get $::pin_width $layer]] -force_to_die_boundary
}

# Clock at the middle of the edge
place_edge_pin clk M6 [expr {$die_h / 2}]

# Scan chain ends beside the band of flops that each chain collects
for {set chain 0} {$chain < 8} {incr chain} {
    set y [expr {$edge_high - ($chain + 0.5) * ($edge_high - $edge_low) / 8}]
    place_edge_pin "scan_in\[$chain\]" M4 $y
    place_edge_pin "scan_out\[$chain\]" M6 $y
}

# Data pins by group
# Neighbours alternate between M4 and M6.
set ordered {}
set names [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]]
foreach pattern $pin_order {
    foreach name $names {
        if {[string match $pattern $name] && $name ni $ordered} {
            lappend ordered $name
        }
    }
}
foreach name $names {
    if {$name ni $ordered && ![string match scan_in* $name] && ![string match scan_out* $name]
        && $name ni {clk VDD VSS}} {
        puts "pins: $name is in no group and goes last"
        lappend ordered $name
    }
}
set step [expr {($edge_high - $edge_low) / max(1, [llength $ordered] - 1)}]
set index 0
foreach name $ordered {
    set layer [expr {$index % 2 ? "M6" : "M4"}]
    place_edge_pin $name $layer [expr {$edge_high - $index * $step}]
    incr index
}
puts "pins: [expr {[llength $ordered] + 17}] pins on the west edge, [format %.3f $step] um apart"
