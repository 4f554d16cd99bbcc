# wab_top power grid

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the slices' M6 supply pins
# Coordinates are kept doubled so that middles stay whole database units.
# Offsets of a slice's own straps count from its lower left corner in either
# orientation, so every placement must give the same pin middle and rows.
set pin_middles {}
set pin_rows {}
set slice_columns {}
foreach inst [instances_of wab_slice] {
    set transform [$inst getTransform]
    set origin_x [[$inst getBBox] xMin]
    set origin_y [[$inst getBBox] yMin]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[[$shape getTechLayer] getName] ne "M6"} {
                    continue
                }
                set box [$shape getBox]
                $transform apply $box
                set middle [expr {[$box xMin] + [$box xMax]}]
                lappend pin_middles [expr {$middle - 2 * $origin_x}]
                lappend slice_columns $middle
                lappend pin_rows [expr {[$box yMin] + [$box yMax] - 2 * $origin_y}]
            }
        }
    }
}
set pin_middles [lsort -unique -integer $pin_middles]
set slice_columns [lsort -unique -integer $slice_columns]
if {[llength $pin_middles] != 1 || [llength $slice_columns] != 2} {
    error "slice supply pins have [llength $pin_middles] middles in [llength $slice_columns] columns"
}
set pin_middle [expr {[lindex $pin_middles 0] / 2}]
set column_distance [expr {([lindex $slice_columns 1] - [lindex $slice_columns 0]) / 2}]

# Check that the pins pair up at one pitch
# Each VSS pin lies just below a VDD pin, so the rows come in pairs.
set rows [lsort -unique -integer $pin_rows]
set pair_gap [expr {[lindex $rows 1] - [lindex $rows 0]}]
set row_pitch [expr {[lindex $rows 2] - [lindex $rows 0]}]
for {set index 0} {$index < [llength $rows]} {incr index 2} {
    set lower [lindex $rows $index]
    set upper [lindex $rows [expr {$index + 1}]]
    if {$upper eq "" || $upper - $lower != $pair_gap || $lower - [lindex $rows 0] != $index / 2 * $row_pitch} {
        error "slice supply pin rows are not in pairs at one pitch"
    }
}
set row_pitch [expr {$row_pitch / 2}]
set pair_center [expr {([lindex $rows 0] + [lindex $rows 1]) / 4}]
puts "slice pins: middle [um $pin_middle] um, first pair at [um $pair_center] um, pitch [um $row_pitch] um,\
    columns [um $column_distance] um apart"

# Place every strap pair over the slices on the pins
# The sign-off draws a slice's current at the middle of each supply pin, so a
# VSS and a VDD strap stand side by side on M7 and M9 across that middle, and on
# M8 across each pair of pins. Each pair is centred on its pins, VSS first.
# M8 and M9 stay under 1 um wide, which halves their spacing to 0.5 um.
set pair_widths {M7 0.544 M8 0.96 M9 0.96}
set pair_spacings {M7 0.072 M8 0.5 M9 0.5}
proc pair_reach {layer} {
    expr {[dbu [dict get $::pair_widths $layer]] / 2 + [dbu [dict get $::pair_spacings $layer]] / 2}
}

# Derive the M9 pitch from the slice columns
# Both columns must land on a pair, so the pitch divides their distance.
set m9_pitch_count [expr {round($column_distance / [dbu 10.8])}]
if {$column_distance % $m9_pitch_count != 0} {
    error "slice columns [um $column_distance] um apart are not a whole number of M9 pitches"
}
set m9_pitch [expr {$column_distance / $m9_pitch_count}]
set m9_offset [expr {([lindex $slice_columns 0] / 2 - [pair_reach M9]) % $m9_pitch}]
set spine_m7_spacing [expr {2 * [pair_reach M9] - [dbu [dict get $pair_widths M7]]}]
set m7_pitch [dbu 10.8]
set m7_offset [expr {($pin_middle - [pair_reach M7]) % $m7_pitch}]
set m8_offset [expr {$pair_center - [pair_reach M8]}]
puts "slice straps: M7 offset [um $m7_offset] um, M8 offset [um $m8_offset] um,\
    M9 pitch [um $m9_pitch] um offset [um $m9_offset] um"

# Lay rails and straps in the spine and the mesh over the die
# The top's supply pins are its M9 straps. M8 and M9 carry nothing but supply.
# The spine's M7 straps lie under the M9 straps, so that the spine's current
# rises to the pins without running along M8.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width [dict get $pair_widths M7] -spacing [um $spine_m7_spacing] \
    -pitch [um $m9_pitch] -offset [um $m9_offset]
add_pdn_stripe -grid top -layer M8 -width 1.6 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M9 -width [dict get $pair_widths M9] -spacing [dict get $pair_spacings M9] \
    -pitch [um $m9_pitch] -offset [um $m9_offset]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the slices' M6 supply pins to the mesh through M7 and M8 straps
# A stack from M9 straight down to M6 would have pdngen drop the mesh's M8 over
# the slices, and stacks passing beside the wide M8 straps are refused, so each
# slice gets M7 and M8 straps of its own.
define_pdn_grid -name slices -macro -cells wab_slice -voltage_domains CORE
add_pdn_stripe -grid slices -layer M7 -width [dict get $pair_widths M7] -spacing [dict get $pair_spacings M7] \
    -pitch [um $m7_pitch] -offset [um $m7_offset]
add_pdn_stripe -grid slices -layer M8 -width [dict get $pair_widths M8] -spacing [dict get $pair_spacings M8] \
    -pitch [um $row_pitch] -offset [um $m8_offset]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}
add_pdn_connect -grid slices -layers {M8 M9} -cut_pitch 0.114

# Strap the SRAMs' M4 supply pins on M5
define_pdn_grid -name srams -macro -cells {fakeregfile_64x64 fakeram_256x128} \
    -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen -failed_via_report $reports/floorplan_failed_vias.rpt

# Check that each slice pin has its own net's straps at its middle
# The distance runs from the middle of the pin to a strap's centre line, across
# the strap, and must stay within half of its pair.
foreach inst [instances_of wab_slice] {
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set worst {M7 0 M8 0 M9 0}
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                set pin [$shape getBox]
                $transform apply $pin
                set middle_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
                set middle_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
                set nearest {}
                foreach swire [$net getSWires] {
                    foreach strap [$swire getWires] {
                        if {[$strap isVia]} {
                            continue
                        }
                        set layer [[$strap getTechLayer] getName]
                        if {$layer ni {M7 M8 M9}} {
                            continue
                        }
                        if {[$strap getDY] > [$strap getDX]} {
                            if {[$strap yMin] > [$pin yMin] || [$strap yMax] < [$pin yMax]} {
                                continue
                            }
                            set distance [expr {abs(([$strap xMin] + [$strap xMax]) / 2 - $middle_x)}]
                        } else {
                            if {[$strap xMin] > $middle_x || [$strap xMax] < $middle_x} {
                                continue
                            }
                            set distance [expr {abs(([$strap yMin] + [$strap yMax]) / 2 - $middle_y)}]
                        }
                        if {![dict exists $nearest $layer] || $distance < [dict get $nearest $layer]} {
                            dict set nearest $layer $distance
                        }
                    }
                }
                foreach layer {M7 M8 M9} {
                    if {![dict exists $nearest $layer] || [dict get $nearest $layer] > [pair_reach $layer] + 1} {
                        error "[$inst getName] [$mterm getName] pin at y [um [$pin yMin]] has no $layer strap\
                            within [um [pair_reach $layer]] um of its middle"
                    }
                    dict set worst $layer [expr {max([dict get $worst $layer], [dict get $nearest $layer])}]
                }
            }
        }
        puts "slice straps: [$inst getName] [$mterm getName] at most [join [lmap {layer distance} $worst \
            {format "%s um on %s" [um $distance] $layer}] {, }] from the pin middles"
    }
}

# Check that every supply shape is connected
check_power_grid -net VDD
check_power_grid -net VSS
