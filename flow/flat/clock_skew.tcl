# wab_top flat clock arrival

set top_dir $::env(FLAT_TOP_DIR)
set slice_dir $::env(FLAT_SLICE_DIR)
set out $::env(FLAT_OUT)
set instances $::env(FLAT_INSTANCES)
set corner $::env(FLAT_CORNER)
set libraries $::env(FLAT_LIBS)
set bound $::env(FLAT_CLOCK_BALANCE)
file mkdir $out
puts "flat-clock: $corner session"

# Check the inputs
set inputs [list $slice_dir/wab_slice.v $top_dir/wab_top.v $::env(FLAT_SDC) \
    $top_dir/wab_top_$corner.spef $slice_dir/wab_slice_$corner.spef]
set missing {}
foreach file [concat $inputs $libraries] {
    if {![file isfile $file] || [file size $file] == 0} {
        lappend missing $file
    }
}
if {[llength $missing]} {
    error "flat-clock: missing or empty inputs: [join $missing {, }]"
}
foreach file $inputs {
    puts [format "flat-clock: input %s of %s" $file [clock format [file mtime $file] -format "%Y-%m-%d %H:%M:%S" -gmt 1]]
}

# Read one corner
# Each corner is timed in a session of its own, so that no clock or latency
# of the other corner can mix into its figures.
define_corners $corner
foreach lib $libraries {
    read_liberty -corner $corner $lib
}

# Link the top with the slices as netlists
read_verilog $slice_dir/wab_slice.v
read_verilog $top_dir/wab_top.v
if {![link_design -hier -no_black_boxes wab_top]} {
    error "flat-clock: wab_top does not link from the libraries"
}
foreach instance $instances {
    set cell [get_cells -quiet $instance]
    if {[llength $cell] != 1 || [get_property $cell ref_name] ne "wab_slice"} {
        error "flat-clock: $instance is not a wab_slice netlist in the linked top"
    }
}

# Read the parasitics, the slice's once for each copy
read_spef -corner $corner $top_dir/wab_top_$corner.spef
foreach instance $instances {
    read_spef -corner $corner -path $instance $slice_dir/wab_slice_$corner.spef
}

# Load the constraints with the built tree
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Scale the clock cell delays of a copy
# This is only for showing that the check fails, and is empty in a normal run.
if {[info exists ::env(FLAT_CLOCK_DERATE)]} {
    foreach {instance factor} $::env(FLAT_CLOCK_DERATE) {
        set cells [get_cells $instance/*]
        set_timing_derate -early -clock -cell_delay $factor $cells
        set_timing_derate -late -clock -cell_delay $factor $cells
        puts "flat-clock: clock cell delays in $instance scaled by $factor"
    }
}

# Check the annotation of the clock nets
report_parasitic_annotation -report_unannotated > $out/annotation_$corner.rpt
set file [open $out/annotation_$corner.rpt]
set annotation [read $file]
close $file
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "flat-clock: no parasitic annotation summary"
}
set clock_nets 0
foreach name [lrange [split [string trim $annotation] "\n"] 1 end] {
    set name [string trim $name]
    set pin [get_pins -quiet $name]
    if {[llength $pin] && [llength [get_property $pin clocks]]} {
        incr clock_nets
        puts "flat-clock: clock net of $name has no parasitics"
    }
}
puts "flat-clock: $unannotated drivers without parasitics, $clock_nets of them on a clock"
if {$clock_nets} {
    error "flat-clock: $clock_nets clock nets have no parasitics"
}

# Sort the clock pins
# A pin's scope is the slice copy that holds it, or the top. Macros are the
# SRAMs and register files, with every clock pin of theirs (rclk and wclk of a
# register file). Latches and falling-edge registers go apart from the rest.
proc scope_of {name} {
    foreach instance $::instances {
        if {[string match $instance/* $name]} {
            return $instance
        }
    }
    return top
}

set groups [dict create]
foreach clock {clk reg_clk} {
    set rising [dict create]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        dict set rising [get_full_name $pin] 1
    }
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_property [$pin instance] is_memory]} {
            continue
        }
        set name [get_full_name $pin]
        set kind [expr {[dict exists $rising $name] ? "registers" : "other"}]
        dict lappend groups [list [scope_of $name] $kind $clock] $pin
    }
}
set clock_ports [dict create]
foreach macro [get_cells -hier -filter "is_memory == 1"] {
    set cell [get_property $macro ref_name]
    if {![dict exists $clock_ports $cell]} {
        dict set clock_ports $cell [lmap port [get_lib_pins */$cell/*] {
            expr {[get_property $port is_clock] ? [get_name $port] : [continue]}
        }]
        if {![llength [dict get $clock_ports $cell]]} {
            error "flat-clock: $cell has no clock pin in its library"
        }
    }
    foreach pin [get_pins -of_objects $macro] {
        if {[get_property $pin lib_pin_name] ni [dict get $clock_ports $cell]} {
            continue
        }
        set clocks [get_property $pin clocks]
        if {![llength $clocks]} {
            error "flat-clock: no clock reaches [get_full_name $pin]"
        }
        foreach clock $clocks {
            dict lappend groups [list [scope_of [get_full_name $pin]] macros [get_name $clock]] $pin
        }
    }
}

# Require every group of the check
set required [list [list top registers clk] [list top macros clk] [list top registers reg_clk]]
foreach instance $instances {
    lappend required [list $instance registers clk] [list $instance macros clk]
}
foreach key $required {
    if {![dict exists $groups $key]} {
        error "flat-clock: no pins in group $key"
    }
}

# Measure the arrival at each pin
# The arrival is the source's rising edge at the pin, midway between early and
# late, as the port budgets take it. A pin without it stops the run.
puts "flat-clock: $corner measuring [llength [concat {*}[dict values $groups]]] clock pins in [dict size $groups] groups"
set pins_file [open $out/clock_arrival_$corner.csv w]
puts $pins_file "corner,scope,kind,clock,pin,early_ps,late_ps,arrival_ps"
set arrivals [dict create]
dict for {key pins} $groups {
    lassign $key scope kind clock
    set head "($clock ^) r "
    set times {}
    foreach pin $pins {
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
            error "flat-clock: no rising $clock arrival at [get_full_name $pin]: [string trim $text]"
        }
        set time [expr {($early + $late) / 2}]
        lappend times $time
        puts $pins_file [join [list $corner $scope $kind $clock [get_full_name $pin] $early $late [format %.3f $time]] ,]
    }
    dict set arrivals $key $times
}
close $pins_file

# Summarize a group
proc summary {times} {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    list [llength $times] $low $mean $high [expr {$high - $low}]
}

# Write the table
# Balance is a copy's mean register arrival less the top's, against the bound.
set table [open $out/clock_skew_$corner.csv w]
puts $table "corner,scope,kind,clock,count,min_ps,mean_ps,max_ps,skew_ps,balance_ps,bound_ps"
set top_mean [lindex [summary [dict get $arrivals {top registers clk}]] 2]
set order [concat top $instances]
set all {}
foreach kind {registers macros other} {
    foreach clock {clk reg_clk} {
        foreach scope $order {
            set key [list $scope $kind $clock]
            if {![dict exists $arrivals $key]} {
                continue
            }
            set times [dict get $arrivals $key]
            lassign [summary $times] count low mean high skew
            set balance ""
            set limit ""
            if {$kind eq "registers" && $clock eq "clk"} {
                lappend all {*}$times
                if {$scope ne "top"} {
                    set balance [format %.1f [expr {$mean - $top_mean}]]
                    set limit $bound
                }
            }
            puts $table [join [list $corner $scope $kind $clock $count [format %.1f $low] [format %.1f $mean] \
                [format %.1f $high] [format %.1f $skew] $balance $limit] ,]
            puts [format "flat-clock: %s %-10s %-9s %-7s %6d pins, %6.1f to %6.1f ps, mean %6.1f ps, skew %5.1f ps%s" \
                $corner $scope $kind $clock $count $low $high $mean $skew \
                [expr {$balance eq "" ? "" : ", balance $balance ps"}]]
        }
    }
}

# Across the levels
lassign [summary $all] count low mean high skew
puts $table [join [list $corner all registers clk $count [format %.1f $low] [format %.1f $mean] \
    [format %.1f $high] [format %.1f $skew] "" ""] ,]
close $table
puts [format "flat-clock: %s global register skew %.1f ps over %d registers of clk (%.1f to %.1f ps)" \
    $corner $skew $count $low $high]
puts "flat-clock: table $out/clock_skew_$corner.csv"
