# wab_top flat timing

set top_dir $::env(FLAT_TOP_DIR)
set slice_dir $::env(FLAT_SLICE_DIR)
set out $::env(FLAT_OUT)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set port_check $::env(FLAT_CHECK)
set sdc $::env(FLAT_SDC)
set libraries $::env(FLAT_LIBS)
set instances $::env(FLAT_INSTANCES)
set slice_clocks $::env(FLAT_SLICE_CLOCKS)
set slice_sdc $::env(FLAT_SLICE_SDC)
set port_delay [dict get {setup max hold min} $port_check]
file mkdir $out
puts "flat: $mode $corner session, $port_check of the ports and copies"

# Check the inputs
set inputs [list $slice_dir/wab_slice.v $top_dir/wab_top.v $sdc $slice_sdc \
    $top_dir/wab_top_$corner.spef $slice_dir/wab_slice_$corner.spef]
set missing {}
foreach file [concat $inputs $libraries] {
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

# Read the slice's port budgets from its constraints of this mode
# Each budget line names one port or bus and one bound, as the slice's
# constraints write them. A port with no budget, or with two, stops the run.
set file [open $slice_sdc]
set budget_lines {}
foreach line [split [read $file] "\n"] {
    if {[regexp {^set_(input|output)_delay \{\*\}\$outside -(max|min) (-?[0-9]+) \[get_ports \{([^ \}]+)\}\]$} \
            [string trim $line] -> direction bound value pattern]} {
        lappend budget_lines [list $direction [dict get {max setup min hold} $bound] $value $pattern]
    }
}
close $file
if {![llength $budget_lines]} {
    error "flat: no port budget in $slice_sdc"
}

proc port_budget {port direction check} {
    set found {}
    foreach entry $::budget_lines {
        lassign $entry entry_direction entry_check value pattern
        if {$entry_direction eq $direction && $entry_check eq $check && [string match $pattern $port]} {
            lappend found $value
        }
    }
    if {[llength $found] != 1} {
        error "flat: [llength $found] $check budgets of $direction $port in $::slice_sdc"
    }
    return [lindex $found 0]
}

# Read one corner
# Each corner is timed in a session of its own, as in the top's own sign-off,
# so that the port reference below is the register nearest the mean at this
# corner alone.
define_corners $corner
foreach lib $libraries {
    read_liberty -corner $corner $lib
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
proc read_parasitics {{top_only 0}} {
    read_spef -corner $::corner $::top_dir/wab_top_$::corner.spef
    if {$top_only} {
        return
    }
    foreach instance $::instances {
        read_spef -corner $::corner -path $instance $::slice_dir/wab_slice_$::corner.spef
    }
}
read_parasitics

# Load the constraints as before the tree
# The port delays are read without a reference pin and set again further on
# against the spine's own registers. A delay that has a reference pin cannot
# be replaced, since the timer keeps a pointer to it under that pin after it
# is removed.
set ::clock_tree_built 0
read_sdc $sdc
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# Derate the slices' macros as the slice constraints do
# The top constraints name only the top's own SRAMs and register files.
set slice_macros [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $slice_macros
set_timing_derate -late -cell_delay 1.10 $slice_macros
set_timing_derate -late -cell_check 1.10 $slice_macros

# Read the top parasitics again
# The output loads set by the constraints are timed wrongly until then.
read_parasitics 1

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

# Clock arrival at the registers
# A register's arrival is the clock's rising edge at its clock pin, midway
# between early and late and counted from the edge at the source, over the
# rising-edge registers, as the port budgets take it. Linked from Liberty
# alone, no cell is a macro, so the SRAMs and register files are left out as
# memories.
proc scope_of {name} {
    foreach instance $::instances {
        if {[string match $instance/* $name]} {
            return $instance
        }
    }
    return spine
}

proc clock_arrivals {clock} {
    set head "($clock ^) r "
    set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
    set arrivals [dict create]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
            continue
        }
        with_output_to_variable text [list report_arrival -scene $::corner -digits 3 $pin]
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
            error "flat: no rising $clock arrival at [get_full_name $pin]: [string trim $text]"
        }
        set early [expr {$early - $rise}]
        set late [expr {$late - $rise}]
        dict set arrivals [get_full_name $pin] [list $pin $early $late [expr {($early + $late) / 2}]]
    }
    return $arrivals
}

proc mean_of {arrivals} {
    if {![dict size $arrivals]} {
        error "flat: no registers to take a mean over"
    }
    set sum 0.0
    dict for {name entry} $arrivals {
        set sum [expr {$sum + [lindex $entry 3]}]
    }
    expr {$sum / [dict size $arrivals]}
}

# Take the register nearest the mean, the first by name among equals
proc nearest_to {arrivals mean} {
    set ranked [lmap name [lsort [dict keys $arrivals]] {
        list [expr {abs([lindex [dict get $arrivals $name] 3] - $mean)}] $name
    }]
    lindex [lsort -real -index 0 $ranked] 0 1
}

proc subset {arrivals scope} {
    dict filter $arrivals script {name entry} {
        expr {[scope_of $name] eq $scope}
    }
}

set means [open $out/flat_means.csv w]
puts $means "mode,corner,clock,scope,registers,mean_ps,reference_pin,reference_early_ps,reference_late_ps"
proc mean_row {clock scope arrivals mean {reference ""}} {
    set early ""
    set late ""
    if {$reference ne ""} {
        lassign [dict get $arrivals $reference] - early late
    }
    puts $::means [join [list $::mode $::corner $clock $scope [dict size $arrivals] [format %.1f $mean] \
        $reference $early $late] ,]
}

# Count the top's port delays from its own registers
# The top constraints count every port from the register nearest the mean
# arrival of all registers that the clock reaches. Flat, the slices' registers
# are leaf cells and would enter that mean, while the top's own sign-off
# leaves the slices out as hardened blocks. Every port delay is therefore set
# again against the register nearest the mean of the spine's own registers,
# with its clock, value and flags as written. The top's limits time no port
# against its pin.
write_sdc $out/constraints_read.sdc
set references [dict create]
set copy_means [dict create]
foreach clock [lsort [lmap item [all_clocks] { get_name $item }]] {
    set arrivals [clock_arrivals $clock]
    set flat_mean [mean_of $arrivals]
    set spine [subset $arrivals spine]
    set spine_mean [mean_of $spine]
    set reference [nearest_to $spine $spine_mean]
    dict set references $clock [list [lindex [dict get $spine $reference] 0] $reference {*}[lrange [dict get $spine $reference] 1 2]]
    puts [format "flat: %s %s mean %s arrival %.1f ps over all %d registers, %.1f ps over the top's own %d" \
        $mode $corner $clock $flat_mean [dict size $arrivals] $spine_mean [dict size $spine]]
    puts [format "flat: %s %s reference for %s ports %s, %.1f ps" $mode $corner $clock $reference \
        [lindex [dict get $spine $reference] 3]]
    mean_row $clock all $arrivals $flat_mean
    mean_row $clock spine $spine $spine_mean $reference
    foreach instance $instances {
        set own [subset $arrivals $instance]
        if {![dict size $own]} {
            continue
        }
        set mean [mean_of $own]
        dict set copy_means $clock $instance $mean
        mean_row $clock $instance $own $mean
        puts [format "flat: %s %s mean %s arrival %.1f ps over the %d registers of %s" \
            $mode $corner $clock $mean [dict size $own] $instance]
    }
}
close $means
foreach instance $instances {
    if {![dict exists $copy_means clk $instance]} {
        error "flat: no clk registers in $instance"
    }
}

# Set every port delay again from the spine's reference
set delay_pattern {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\]}
proc read_delays {name} {
    set file [open $name]
    set lines [lmap line [split [read $file] "\n"] {
        expr {[regexp $::delay_pattern $line] ? $line : [continue]}
    }]
    close $file
    return $lines
}
set written [read_delays $out/constraints_read.sdc]
if {![llength $written]} {
    error "flat: the constraints set no port delay"
}
set ports_done {}
foreach line $written {
    regexp $delay_pattern $line -> - clock
    if {[string match "*-reference_pin*" $line]} {
        error "flat: a port delay was read with a reference pin: $line"
    }
    if {![dict exists $references $clock]} {
        error "flat: no spine reference for the clock of: $line"
    }
    if {![regexp {(\[get_ports \{[^\}]+\}\])$} $line -> ports]} {
        error "flat: no port in: $line"
    }
    set ::port_reference [lindex [dict get $references $clock] 0]
    set command [string map [list $ports "-reference_pin \$::port_reference $ports"] $line]

    # Replace each value rather than add to it
    # A value set without -add_delay leaves the port's other delays without
    # it, so the delay read without a pin ends empty and is dropped. This
    # holds only while a port counts from one clock.
    if {[dict exists $ports_done $ports] && [dict get $ports_done $ports] ne $clock} {
        error "flat: $ports has delays from two clocks: $line"
    }
    dict set ports_done $ports $clock
    set command [string map {" -add_delay " " "} $command]
    uplevel #0 $command
}

# Check that every port delay now counts from the spine's reference
# Written back, the delays must be those read, each with its clock's pin.
write_sdc $out/constraints_used.sdc
set used [read_delays $out/constraints_used.sdc]
set stripped {}
foreach line $used {
    if {![regexp $delay_pattern $line -> - clock]
            || ![regexp { -reference_pin \[get_pins \{([^\}]+)\}\]} $line whole pin]} {
        error "flat: a port delay has no reference pin: $line"
    }
    if {$pin ne [lindex [dict get $references $clock] 1]} {
        error "flat: a port delay counts from $pin: $line"
    }
    lappend stripped [string map [list $whole ""] $line]
}
if {[lsort $stripped] ne [lsort $written]} {
    error "flat: the port delays written back differ from those read, in $out/constraints_used.sdc"
}
puts "flat: $mode $corner [llength $used] port delays of [dict size $ports_done] ports counted from the spine's reference registers"

# Report the worst path and take its figures apart
# The report holds one path for each path group, and the worst of them gives
# its slack, clocks, edges, uncertainty and data points.
proc worst_path {args} {
    with_output_to_variable report [list report_checks {*}$args -scenes $::corner -digits 3 -group_path_count 1 \
        -fields {input_pins}]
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
    set arrival_at [string first "data arrival time" $text]
    set data [string range $text 0 $arrival_at]
    set required [string range $text $arrival_at end]
    set edges [regexp -all -inline -line {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+clock (\S+) \((rise|fall) edge\)} $text]
    set uncertainty 0.0
    regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $text -> uncertainty
    set points {}
    foreach {- time pin} [regexp -all -inline -line {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)} $data] {
        lappend points [list $pin $time]
    }
    foreach {side section} [list launch $data capture $required] {
        set network ""
        regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $section -> network
        dict set path ${side}_network $network
    }
    dict set path found 1
    dict set path slack $slack
    dict set path start $start
    dict set path end $end
    foreach {side kind} [list start $start_kind end $end_kind] {
        set clock ""
        regexp {clocked by (\S+)} $kind -> clock
        dict set path ${side}_clock $clock
        dict set path ${side}_kind $kind
    }
    dict set path exception [regexp -line {^\s*-?[0-9.]+\s+-?[0-9.]+\s+(max|min)_delay} $text]
    dict set path launch [lindex $edges 1]
    dict set path launch_clock [lindex $edges 2]
    dict set path launch_edge [lindex $edges 3]
    dict set path capture [lindex $edges end-2]
    dict set path capture_clock [lindex $edges end-1]
    dict set path capture_edge [lindex $edges end]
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

proc save_report {name path} {
    set file [open $::out/$name.rpt w]
    puts $file [dict get $path text]
    close $file
}

# Write a row of the table
# The external figure is the port delay, counted from the copy's mean clk
# arrival, that gives the slice alone the flat slack. An input's is the
# arrival at the slice pin (latest for setup, earliest for hold), an output's
# the output delay the top leaves. The slice alone is no more optimistic than
# flat where the figure is at most the budget for setup and at least the
# budget for hold.
set table [open $out/flat_timing.csv w]
puts $table "# external_ps is the port delay from the copy's mean clk arrival that gives the slice alone the flat slack"
puts $table "# For an input it is the arrival at the slice pin (latest for setup, earliest for hold), for an output the output delay"
puts $table "# The budget covers a row where external_ps is at most budget_ps for setup and at least budget_ps for hold"
puts $table "section,mode,instance,port,direction,check,corner,slack_ps,outside_ps,inside_ps,external_ps,budget_ps,startpoint,endpoint"
proc table_row {section instance port direction check slack {outside ""} {inside ""} {external ""} {limit ""} {start ""} {end ""}} {
    puts $::table [join [list $section $::mode $instance $port $direction $check $::corner $slack \
        $outside $inside $external $limit $start $end] ,]
}

# Whole design
# The full reports keep the worst twenty paths of each group.
foreach {check delay} {setup max hold min} {
    report_checks -path_delay $delay -scenes $corner -group_path_count 20 -digits 3 -fields {slew cap fanout} \
        > $out/${check}.rpt
    set path [worst_path -path_delay $delay]
    if {![dict get $path found]} {
        error "flat: no $check path"
    }
    set worst [expr {[worst_slack -$delay -scene $corner]}]
    set total [expr {[total_negative_slack -$delay -scene $corner]}]
    if {abs($worst - [dict get $path slack]) > 0.01} {
        error "flat: $check reads [dict get $path slack] ps in the report and $worst ps from the timer"
    }
    puts [format "flat: %s %s %s worst %.1f ps, total negative %.1f ps, from %s to %s" $mode $corner $check \
        $worst $total [dict get $path start] [dict get $path end]]
    table_row design * * * $check [number $worst] "" "" "" "" [dict get $path start] [dict get $path end]
}

# Pins of each copy by port
# A bus is one port, and the clock pin is left out.
set slice_ports [dict create]
foreach instance $instances {
    foreach pin [get_pins $instance/*] {
        set name [string range [get_full_name $pin] [string length $instance/] end]
        regsub {\[[0-9]+\]$} $name "" port
        if {$port in $slice_clocks} {
            continue
        }
        set direction [get_property $pin direction]
        if {$direction ni {input output}} {
            error "flat: $instance/$name is neither input nor output"
        }
        dict lappend slice_ports [list $instance $port $direction] $pin
    }
}

# Paths in, out of and inside each copy
# In and out are the paths through the copy's input and output pins, inside
# those that start and end among its cells.
foreach instance $instances {
    set input_pins {}
    set output_pins {}
    dict for {key pins} [dict filter $slice_ports key [list $instance *]] {
        if {[lindex $key 2] eq "input"} {
            lappend input_pins {*}$pins
        } else {
            lappend output_pins {*}$pins
        }
    }
    set cells [dict get $slice_cells $instance]
    foreach {kind selection} [list in [list -through $input_pins] out [list -through $output_pins] \
            inside [list -from $cells -to $cells]] {
        set path [worst_path -path_delay $port_delay {*}$selection]
        if {![dict get $path found]} {
            error "flat: no $port_check path $kind $instance"
        }
        save_report ${instance}_$kind $path
        puts [format "flat: %s %s %s %s %s worst %.1f ps, from %s to %s" $mode $corner $instance $kind $port_check \
            [dict get $path slack] [dict get $path start] [dict get $path end]]
        table_row instance $instance * $kind $port_check [number [dict get $path slack]] "" "" "" "" \
            [dict get $path start] [dict get $path end]
    }
}

# Each port of each copy
# The worst path through the port's pins is split where it crosses the slice
# edge, and the wire across the edge counts outside. A path that a path delay
# exception times, or whose register inside the copy is not on the rising
# edge of clk, gets no external figure (na).
file mkdir $out/ports
set period [get_property [get_clocks clk] period]
set port_rows 0
set port_found 0
foreach instance $instances {
    set mean [dict get $copy_means clk $instance]
    foreach key [lsort [dict keys $slice_ports [list $instance *]]] {
        lassign $key - port direction
        set pins [dict get $slice_ports $key]
        incr port_rows
        set path [worst_path -path_delay $port_delay -through $pins]
        if {![dict get $path found]} {
            table_row port $instance $port $direction $port_check none
            continue
        }
        incr port_found
        save_report ports/${instance}_${port}_$port_check $path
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
        if {$crossing eq ""} {
            error "flat: the $port_check path through $instance $port does not cross the slice edge"
        }
        if {$direction eq "input"} {
            set outside_time [expr {$crossing - $first}]
            set inside_time [expr {$last - $crossing}]
        } else {
            set inside_time [expr {$crossing - $first}]
            set outside_time [expr {$last - $crossing}]
        }

        # Refer the figure to the rising edge of clk that the slice alone uses
        # An input is taken from the edge before its capture, which counts a
        # latch launch on the falling edge as half a period of arrival. An
        # output is taken from its launch, since the slice alone captures it a
        # full period later whatever the top's capture.
        set slack [dict get $path slack]
        set external na
        set uncertainty [dict get $path uncertainty]
        set timed [expr {![dict get $path exception]}]
        if {$timed && $direction eq "input" && [dict get $path capture_clock] eq "clk"
                && [dict get $path capture_edge] eq "rise"} {
            set edge [expr {[dict get $path capture] - ($port_check eq "setup" ? $period : 0)}]
            set external [number [expr {$crossing - $edge - $mean}]]
        } elseif {$timed && $direction eq "output" && [dict get $path launch_clock] eq "clk"
                && [dict get $path launch_edge] eq "rise"} {
            set arrival [expr {$crossing - [dict get $path launch]}]
            if {$port_check eq "setup"} {
                set external [number [expr {$period + $mean + $uncertainty - $arrival - $slack}]]
            } else {
                set external [number [expr {$slack - $arrival + $mean + $uncertainty}]]
            }
        }
        table_row port $instance $port $direction $port_check [number $slack] [number $outside_time] \
            [number $inside_time] $external [port_budget $port $direction $port_check] [dict get $path start] [dict get $path end]
    }
}
if {!$port_found} {
    error "flat: no path through any slice port"
}
puts "flat: $mode $corner $port_found of $port_rows slice port rows have a path"

# Each port of the top
# A port whose delay counts from a reference register must show that
# register's arrival as its clock network delay, or the port delays above did
# not take.
set top_ports [dict create]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    regsub {\[[0-9]+\]$} [get_full_name $port] "" name
    dict lappend top_ports [list $name [get_property $port direction]] $port
}
set top_found 0
foreach key [lsort [dict keys $top_ports]] {
    lassign $key name direction
    set ports [dict get $top_ports $key]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set path [worst_path -path_delay $port_delay $side $ports]
    if {![dict get $path found]} {
        table_row top * $name $direction $port_check none
        continue
    }
    incr top_found
    save_report ports/top_${name}_$port_check $path
    set network [dict get $path [expr {$direction eq "input" ? "launch_network" : "capture_network"}]]
    set clock [dict get $path [expr {$direction eq "input" ? "start_clock" : "end_clock"}]]
    if {$network ne "" && [dict exists $references $clock]} {
        lassign [dict get $references $clock] - reference early late
        if {abs($network - $early) > 0.01 && abs($network - $late) > 0.01} {
            error "flat: $name counts from $network ps, not from $reference ($early:$late ps)"
        }
    }
    table_row top * $name $direction $port_check [number [dict get $path slack]] "" "" "" "" \
        [dict get $path start] [dict get $path end]
}
close $table
puts "flat: $mode $corner $top_found of [dict size $top_ports] top port rows have a path"
puts "flat: table $out/flat_timing.csv"
