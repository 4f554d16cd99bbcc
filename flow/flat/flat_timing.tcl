# wab_top flat timing

set top_dir $::env(FLAT_TOP_DIR)
set slice_dir $::env(FLAT_SLICE_DIR)
set out $::env(FLAT_OUT)
set instances $::env(FLAT_INSTANCES)
set port_groups $::env(FLAT_PORT_GROUPS)
set corners {ss ff}
file mkdir $out

# Check the inputs
set inputs [list $slice_dir/wab_slice.v $top_dir/wab_top.v $::env(FLAT_SDC)]
foreach corner $corners {
    lappend inputs $top_dir/wab_top_$corner.spef $slice_dir/wab_slice_$corner.spef
}
set libraries [dict create ss $::env(FLAT_LIBS_SS) ff $::env(FLAT_LIBS_FF)]
set missing {}
foreach file [concat $inputs {*}[dict values $libraries]] {
    if {![file isfile $file] || [file size $file] == 0} {
        lappend missing $file
    }
}
if {[llength $missing]} {
    error "flat: missing or empty inputs: [join $missing {, }]"
}
foreach file $inputs {
    puts [format "flat: input %s of %s" $file [clock format [file mtime $file] -format "%Y-%m-%d %H:%M:%S" -gmt 1]]
}

# Read the libraries, one corner each
define_corners {*}$corners
foreach corner $corners {
    foreach lib [dict get $libraries $corner] {
        read_liberty -corner $corner $lib
    }
}

# Link the top with the slices as netlists
# No LEF is read, so the design is linked from Liberty, and a cell missing
# from it fails the link rather than becoming an empty box.
read_verilog $slice_dir/wab_slice.v
read_verilog $top_dir/wab_top.v
if {![link_design -hier -no_black_boxes wab_top]} {
    error "flat: wab_top does not link from the libraries"
}
set slice_cells {}
foreach instance $instances {
    set cell [get_cells -quiet $instance]
    if {[llength $cell] != 1 || [get_property $cell ref_name] ne "wab_slice"} {
        error "flat: $instance is not a wab_slice netlist in the linked top"
    }
    dict set slice_cells $instance [get_cells $instance/*]
    puts [format "flat: %s linked with %d cells" $instance [llength [dict get $slice_cells $instance]]]
}

# Read the parasitics, the slice's once for each copy
proc read_parasitics {corner {top_only 0}} {
    read_spef -corner $corner $::top_dir/wab_top_$corner.spef
    if {$top_only} {
        return
    }
    foreach instance $::instances {
        read_spef -corner $corner -path $instance $::slice_dir/wab_slice_$corner.spef
    }
}
foreach corner $corners {
    read_parasitics $corner
}

# Load the constraints with the built tree
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Derate the slices' macros as the slice constraints do
# The top constraints name only the top's own SRAMs and register files.
set slice_macros [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $slice_macros
set_timing_derate -late -cell_delay 1.10 $slice_macros
set_timing_derate -late -cell_check 1.10 $slice_macros

# Read the top parasitics again
# The output loads set by the constraints are timed wrongly until then.
foreach corner $corners {
    read_parasitics $corner 1
}

# Check the annotation
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set file [open $out/annotation.rpt]
set annotation [read $file]
close $file
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "flat: no parasitic annotation summary"
}
set loaded 0
foreach name [lrange [split [string trim $annotation] "\n"] 1 end] {
    set pin [get_pins -quiet [string trim $name]]
    if {![llength $pin] || [string match TIE* [get_property [$pin instance] ref_name]]} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr loaded
    }
}
puts "flat: $unannotated drivers without parasitics, $loaded of them with loads and not tie cells, listed in $out/annotation.rpt"
if {$loaded} {
    error "flat: $loaded loaded nets have no parasitics"
}

# Report the worst path and take its figures apart
# The report holds one path for each path group, and the worst of them gives
# its slack, clocks, edges, uncertainty and data points.
proc worst_path {args} {
    with_output_to_variable report [list report_checks {*}$args -digits 3 -group_path_count 1]
    set path [dict create text $report found 0]
    set text ""
    foreach chunk [lrange [split [string map [list "Startpoint:" \x01Startpoint:] $report] \x01] 1 end] {
        if {[regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $chunk -> chunk_slack]
            && ($text eq "" || $chunk_slack < $slack)} {
            set slack $chunk_slack
            set text $chunk
        }
    }
    if {$text eq ""} {
        return $path
    }
    dict set path text $text
    regexp {Startpoint: (\S+)\s+\(([^)]*)\)} $text -> start start_kind
    regexp {Endpoint: (\S+)\s+\(([^)]*)\)} $text -> end end_kind
    set edges [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock (\S+) \((?:rise|fall) edge\)} $text]
    set uncertainty 0.0
    regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $text -> uncertainty
    set data [string range $text 0 [string first "data arrival time" $text]]
    set points {}
    foreach {- time pin} [regexp -all -inline -line {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)} $data] {
        lappend points [list $pin $time]
    }
    dict set path found 1
    dict set path slack $slack
    dict set path start $start
    dict set path end $end
    foreach {side kind} [list start $start_kind end $end_kind] {
        set clock ""
        if {[string match "*edge-triggered*" $kind]} {
            regexp {clocked by (\S+)} $kind -> clock
        }
        dict set path ${side}_clock $clock
    }
    dict set path launch [lindex $edges 2]
    dict set path capture [lindex $edges end-1]
    dict set path uncertainty $uncertainty
    dict set path points $points
    return $path
}

proc number {value} {
    if {$value eq ""} {
        return ""
    }
    format %.1f $value
}

# Write a section of the table
set table [open $out/flat_timing.csv w]
puts $table "section,instance,group,direction,check,corner,slack_ps,outside_ps,inside_ps,external_ps,budget_ps,startpoint,endpoint"
proc table_row {args} {
    puts $::table [join $args ,]
}

# Whole design
# The full reports keep the worst twenty paths of each group.
set checks {setup max hold min}
foreach corner $corners {
    foreach {check delay} $checks {
        report_checks -path_delay $delay -scenes $corner -group_path_count 20 -digits 3 -fields {slew cap fanout} \
            > $out/${check}_$corner.rpt
        set path [worst_path -path_delay $delay -scenes $corner]
        if {![dict get $path found]} {
            error "flat: no $check path at $corner"
        }
        set worst [expr {[worst_slack -$delay -scene $corner]}]
        set total [expr {[total_negative_slack -$delay -scene $corner]}]
        if {abs($worst - [dict get $path slack]) > 0.01} {
            error "flat: $check at $corner reads [dict get $path slack] ps in the report and $worst ps from the timer"
        }
        puts [format "flat: %s %s worst %.1f ps, total negative %.1f ps, from %s to %s" $corner $check $worst $total \
            [dict get $path start] [dict get $path end]]
        table_row design * * * $check $corner [number $worst] "" "" "" "" [dict get $path start] [dict get $path end]
    }
}

# Each slice copy
# A copy's figure is the worst of the paths that end in it or start from it,
# its own inner paths among them.
foreach instance $instances {
    set cells [dict get $slice_cells $instance]
    foreach corner $corners {
        foreach {check delay} $checks {
            set worst ""
            foreach side {-to -from} {
                set path [worst_path -path_delay $delay -scenes $corner $side $cells]
                if {![dict get $path found]} {
                    continue
                }
                if {$worst eq "" || [dict get $path slack] < [dict get $worst slack]} {
                    set worst $path
                }
            }
            if {$worst eq ""} {
                error "flat: no $check path at $corner in or out of $instance"
            }
            set file [open $out/${instance}_${check}_$corner.rpt w]
            puts $file [dict get $worst text]
            close $file
            puts [format "flat: %s %s %s worst %.1f ps, from %s to %s" $instance $corner $check \
                [dict get $worst slack] [dict get $worst start] [dict get $worst end]]
            table_row instance $instance * * $check $corner [number [dict get $worst slack]] "" "" "" "" \
                [dict get $worst start] [dict get $worst end]
        }
    }
}

# Mean clock arrival at a copy's registers
# This is the reference of the slice's port budgets, midway between early and
# late, over its rising-edge registers without the macros.
proc mean_arrival {pattern corner {exclude ""}} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {![string match $pattern $name] || ($exclude ne "" && [string match $exclude $name])
            || [get_property [$pin instance] is_macro]} {
            continue
        }
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            set sum [expr {$sum + ($early + $late) / 2}]
            incr count
        }
    }
    if {!$count} {
        error "flat: no clk arrival at the registers $pattern at $corner"
    }
    expr {$sum / $count}
}

# Compare the top's port reference with its own
# The top constraints take the mean over every register that clk reaches,
# which flat includes the slices' registers, while the top's own run counts
# only its spine. Its port paths move by the difference.
foreach corner $corners {
    set flat_mean [mean_arrival * $corner]
    set spine_mean [mean_arrival * $corner u_slice_*]
    puts [format "flat: %s mean clk arrival %.1f ps over all registers, %.1f ps over the top's own, port paths of the top shift by %.1f ps" \
        $corner $flat_mean $spine_mean [expr {$flat_mean - $spine_mean}]]
}

# Each port group of each copy
# The worst path through the group's pins of one direction is split where it
# crosses the slice edge. The wire across the edge counts outside. The external
# figure is the port delay, from the copy's mean clock arrival, that would give
# the slice alone the same slack, for comparison with its budget.
set budget_max $::env(FLAT_BUDGET_MAX)
set budget_min $::env(FLAT_BUDGET_MIN)
set port_checks {setup max ss setup max ff hold min ss hold min ff}
file mkdir $out/ports
set port_rows 0
set port_found 0
foreach instance $instances {
    set means [dict create]
    foreach corner $corners {
        dict set means $corner [mean_arrival $instance/* $corner]
        puts [format "flat: %s mean clk arrival at its registers %.1f ps at %s" $instance [dict get $means $corner] $corner]
    }
    foreach group $port_groups {
        set pins [get_pins -quiet $instance/$group*]
        if {![llength $pins]} {
            error "flat: $instance has no pins $group*"
        }
        foreach direction {input output} {
            set group_pins [lsearch -all -inline -exact -index 1 [lmap pin $pins { list $pin [get_property $pin direction] }] $direction]
            if {![llength $group_pins]} {
                continue
            }
            set group_pins [lmap pair $group_pins { lindex $pair 0 }]
            foreach {check delay corner} $port_checks {
                incr port_rows
                set path [worst_path -path_delay $delay -scenes $corner -through $group_pins]
                if {![dict get $path found]} {
                    table_row port $instance $group $direction $check $corner none "" "" "" "" "" ""
                    continue
                }
                incr port_found
                set file [open $out/ports/${instance}_${group}${direction}_${check}_$corner.rpt w]
                puts $file [dict get $path text]
                close $file
                set points [dict get $path points]
                set inside [lmap point $points { string match $instance/* [lindex $point 0] }]
                set first [lindex $points 0 1]
                set last [lindex $points end 1]
                set crossing ""
                for {set index 1} {$index < [llength $points]} {incr index} {
                    set before [lindex $inside [expr {$index - 1}]]
                    set after [lindex $inside $index]
                    if {$direction eq "input" && !$before && $after} {
                        set crossing [lindex $points $index 1]
                        break
                    }
                    if {$direction eq "output" && $before && !$after} {
                        set crossing [lindex $points [expr {$index - 1}] 1]
                        break
                    }
                }
                set outside_time ""
                set inside_time ""
                set external ""
                set slack [dict get $path slack]
                if {$crossing ne ""} {
                    if {$direction eq "input"} {
                        set outside_time [expr {$crossing - $first}]
                        set inside_time [expr {$last - $crossing}]
                    } else {
                        set inside_time [expr {$crossing - $first}]
                        set outside_time [expr {$last - $crossing}]
                    }
                    # Latches of the scan chains and other clocks have no
                    # equivalent at the slice's edge-triggered budget.
                    if {[dict get $path start_clock] eq "clk" && [dict get $path end_clock] eq "clk"} {
                        set mean [dict get $means $corner]
                        set launch [dict get $path launch]
                        set capture [dict get $path capture]
                        set uncertainty [dict get $path uncertainty]
                        if {$direction eq "input"} {
                            set external [expr {$crossing - $launch - $mean}]
                        } elseif {$check eq "setup"} {
                            set external [expr {$capture + $mean + $uncertainty - $crossing - $slack}]
                        } else {
                            set external [expr {$slack - $crossing + $capture + $mean + $uncertainty}]
                        }
                    }
                }
                set budget [expr {$check eq "setup" ? $budget_max : $budget_min}]
                table_row port $instance $group $direction $check $corner [number $slack] [number $outside_time] \
                    [number $inside_time] [number $external] $budget [dict get $path start] [dict get $path end]
            }
        }
    }
}
close $table
if {!$port_found} {
    error "flat: no path through any slice port group"
}
puts "flat: $port_found of $port_rows port rows have a path"

# Print the table
set file [open $out/flat_timing.csv]
set rows [split [string trim [read $file]] "\n"]
close $file
foreach row $rows {
    set fields [split $row ,]
    puts [format "flat| %-8s %-10s %-6s %-6s %-5s %-3s %9s %8s %8s %9s %7s  %s -> %s" {*}$fields]
}
puts "flat: table $out/flat_timing.csv"
