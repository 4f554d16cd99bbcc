# Plain SDC view of one mode

set design $::env(SDC_DESIGN)
set final $::env(SDC_FINAL)
set mode $::env(SDC_MODE)
set out $::env(SDC_OUT)
set corners {ss tt ff}
puts "sdc view: $design $mode from $final and $::env(SDC_FILE)"

# Read the routed layout at every corner, with the sign-off's parasitics
# The port reference is the register nearest the mean clock arrival at all
# three corners at once, so that one file serves each of them.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(SDC_LIBS_[string toupper $corner]) {
        read_liberty -corner $corner $lib
    }
}
read_db $final/$design.odb
foreach corner $corners {
    read_spef -corner $corner $::env(SDC_SPEF_[string toupper $corner])
}

# Read the constraints as sign-off does
# The parasitics are read first, so that the mean arrival counts the routed
# wires. scan_en_free stays unset, so func holds scan_en at 0.
unset -nocomplain ::scan_en_free
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Write what the timer holds
write_sdc -digits 6 $out.raw

# Split the file into commands
set file [open $out.raw]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file
set commands {}
set command {}
foreach line $lines {
    lappend command $line
    if {![string match {*\\} $line]} {
        lappend commands $command
        set command {}
    }
}

# Drop the library from the port drivers, and repeated commands
# The writer names the slow corner's library in set_driving_cell, which a
# session at another corner does not hold, so the name is taken out and each
# corner finds the driver in its own libraries. A macro's derates come once
# for each corner's copy of its library, and one of them is kept. The units
# are stated after current_design, so that a timer whose libraries count in
# other units warns instead of reading every figure in its own.
set kept {}
set seen {}
set drivers 0
set repeats 0
foreach command $commands {
    set text [join $command "\n"]
    if {[string match {set_driving_cell *} $text]} {
        set text [regsub { -library \S+} $text {}]
        incr drivers
    }
    if {![string match {#*} $text] && [string trim $text] ne ""} {
        if {[dict exists $seen $text]} {
            incr repeats
            continue
        }
        dict set seen $text 1
    }
    lappend kept $text
    if {[string match {current_design *} $text]} {
        lappend kept [format "set_units -time %s -capacitance %s" \
            [sta::unit_scaled_suffix time] [sta::unit_scaled_suffix capacitance]]
    }
}

# Check that the view is plain
set words {}
set unreferenced 0
set delays 0
foreach text $kept {
    if {[string match {#*} $text] || [string trim $text] eq ""} {
        continue
    }
    set word [lindex [split [string trim $text]] 0]
    if {$word in {source set if else foreach for while proc expr eval uplevel global namespace puts}} {
        lappend words $word
    }
    if {[string match {set_input_delay *} $text] || [string match {set_output_delay *} $text]} {
        incr delays
        if {![string match {*-reference_pin *} $text]} {
            incr unreferenced
        }
    }
}
if {[llength $words]} {
    error "sdc view: $out would hold Tcl commands: [lsort -unique $words]"
}
if {$delays == 0} {
    error "sdc view: $out would hold no port delay"
}
if {$unreferenced} {
    error "sdc view: $unreferenced of $delays port delays in $out have no reference pin"
}

# Write the view
set file [open $out w]
puts $file [join $kept "\n"]
close $file
file delete $out.raw
set references {}
foreach {match clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\][^\n]* -reference_pin \[get_pins \{([^\}]*)\}\]} [join $kept "\n"]] {
    dict set references $clock $pin
}
set count [llength [lsearch -all -not -regexp $kept {^(#|\s*$)}]]
puts [format "sdc view: %s %s, %d commands, %d port delays, %d drivers without library, %d repeats dropped" \
    $design $mode $count $delays $drivers $repeats]
dict for {clock pin} $references {
    puts "sdc view: $design $mode $clock reference $pin"
}
puts "sdc view: wrote $out"
