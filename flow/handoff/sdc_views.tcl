# Plain SDC view of one mode at one corner

set design $::env(SDC_DESIGN)
set mode $::env(SDC_MODE)
set corner $::env(SDC_CORNER)
set out $::env(SDC_OUT)
puts "sdc view: $design $mode $corner from $::env(SDC_DEF) and $::env(SDC_FILE)"

# Read the routed layout at one corner, with the sign-off's parasitics
# Sign-off resolves every port reference in a session of one corner, from the
# DEF, with the macros known as blocks, so that the helper's mean leaves them
# out. The view is made the same way.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lef $::env(SDC_LEFS) {
    read_lef $lef
}
read_def $::env(SDC_DEF)
foreach lib $::env(SDC_LIBS) {
    read_liberty $lib
}
read_spef $::env(SDC_SPEF)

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
# The writer names the library of the session in set_driving_cell. The name is
# taken out, so that a timer whose copy of the corner's library has another
# name still finds the driver. The units are stated after current_design, so
# that a timer whose libraries count in other units warns instead of reading
# every figure in its own.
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
            [sta::unit_scale_abbrev_suffix time] [sta::unit_scale_abbrev_suffix capacitance]]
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
puts [format "sdc view: %s %s %s, %d commands, %d port delays, %d drivers without library, %d repeats dropped" \
    $design $mode $corner $count $delays $drivers $repeats]
dict for {clock pin} $references {
    puts "sdc view: $design $mode $corner $clock reference $pin"
}
puts "sdc view: wrote $out"
