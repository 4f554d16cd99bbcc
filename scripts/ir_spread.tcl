# Static IR drop of the top

proc fail {message} {
    puts "check-ir-top: FAIL, $message"
    exit 1
}

proc number {name} {
    if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
        fail "$name is not a number"
    }
    return $::env($name)
}

# Read the layout
foreach lef $::env(IR_LEFS) {
    read_lef $lef
}
read_def $::env(IR_LAYOUT)
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Set the layer resistances from the kit's RC table (setRC.tcl)
# The table gives kOhm per um of a minimum-width wire and kOhm per cut, so a
# layer's sheet resistance is that value times its minimum width. Layers above
# the table (M8, M9, Pad and V9) take the value of the nearest one below them,
# and V0 gets none.
set rc_file [open $::env(IR_RC)]
set rc_table [dict create]
foreach line [split [read $rc_file] \n] {
    if {[regexp {^\s*set_layer_rc\s+-(?:layer|via)\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohms]} {
        dict set rc_table $name $kohms
    }
}
close $rc_file
set wire_ohms ""
set cut_ohms 0.0
set resistances {}
foreach layer [$tech getLayers] {
    set name [$layer getName]
    set type [$layer getType]
    if {$type eq "ROUTING"} {
        if {[dict exists $rc_table $name]} {
            set wire_ohms [expr {[dict get $rc_table $name] * 1000.0 * [$layer getWidth] / $dbu}]
        }
        if {$wire_ohms eq ""} {
            fail "no resistance for $name in $::env(IR_RC)"
        }
        $layer setResistance $wire_ohms
    } elseif {$type eq "CUT"} {
        if {[dict exists $rc_table $name]} {
            set cut_ohms [expr {[dict get $rc_table $name] * 1000.0}]
        }
        $layer setResistance $cut_ohms
    } else {
        continue
    }
    lappend resistances "$name [format %.3f [$layer getResistance]]"
}
puts "ir: resistances (ohm per square or cut) [join $resistances {, }]"

# Read the power of each instance
set table [open $::env(IR_POWER)]
set header [split [gets $table] \t]
set name_column [lsearch -exact $header instance]
set power_column [lsearch -exact $header total_w]
if {$name_column < 0 || $power_column < 0} {
    fail "$::env(IR_POWER) has no instance and total_w columns"
}
set watts [dict create]
while {[gets $table line] >= 0} {
    set fields [split $line \t]
    set power [lindex $fields $power_column]
    if {![string is double -strict $power]} {
        fail "$::env(IR_POWER): no power in line '$line'"
    }
    dict set watts [lindex $fields $name_column] $power
}
close $table
puts "ir: power table $::env(IR_POWER), [dict size $watts] instances"

# Add the macro powers of the sign-off's limits
set extra [dict create]
foreach pair $::env(IR_MACRO_MW) {
    lassign [split $pair =] master milliwatts
    if {![string is double -strict $milliwatts]} {
        fail "no power for $master in '$::env(IR_MACRO_MW)'"
    }
    dict set extra $master [expr {$milliwatts / 1000.0}]
}

# Give every instance its power
# The slices come with the power of their own run, whatever the table says.
set slice_name $::env(IR_SLICE)
set slice_watts [expr {[number IR_SLICE_MW] / 1000.0}]
set slices {}
set missing {}
set total 0.0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {![dict exists $watts $name]} {
        lappend missing $name
        continue
    }
    if {$master eq $slice_name} {
        set power $slice_watts
        lappend slices $inst
    } else {
        set power [dict get $watts $name]
        if {[dict exists $extra $master]} {
            set power [expr {$power + [dict get $extra $master]}]
        }
    }
    dict unset watts $name
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    set total [expr {$total + $power}]
}
if {[llength $missing] > 0 || [dict size $watts] > 0} {
    fail "the power table does not match the layout: [llength $missing] instances have no power\
        ([lrange $missing 0 2]), [dict size $watts] rows name no instance ([lrange [dict keys $watts] 0 2])"
}
if {[llength $slices] == 0} {
    fail "no instance of $slice_name in the layout"
}
puts "ir: [format %.1f [expr {$total * 1000}]] mW in all, [format %.2f [expr {$slice_watts * 1000}]] mW in each of\
    [llength $slices] slices"

# Spread each slice's current along its supply pins
# The solver draws a block's current at the middle of each of its supply pin
# shapes, while in the slice the current enters its M6 straps from M5 straps all
# along them. So each slice is stood in for by a block whose supply shapes are
# cut at the M5 strap pitch into pins of their own, and the solver draws an
# even share of the slice's current at the middle of every piece.
proc um {units} {
    format %.3f [expr {double($units) / $::dbu}]
}

set work $::env(IR_DIR)
file mkdir $work
set parts [dict create top top]
foreach inst $slices {
    dict set parts [$inst getName] [$inst getName]
}
if {[number IR_SPREAD]} {
    # Write the stand-in's abstract
    set pitch [expr {round([number IR_SPREAD_PITCH] * $dbu)}]
    set original [[lindex $slices 0] getMaster]
    set stand_in_name ${slice_name}_spread
    set lef_name [file join $work $stand_in_name.lef]
    set lef [open $lef_name w]
    puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
    puts $lef "MACRO $stand_in_name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;"
    puts $lef "  SIZE [um [$original getWidth]] BY [um [$original getHeight]] ;"
    set pieces [dict create]
    foreach term [$original getMTerms] {
        set use [$term getSigType]
        if {$use ni {POWER GROUND}} {
            continue
        }
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                set layer [[$box getTechLayer] getName]
                set x0 [$box xMin]
                set y0 [$box yMin]
                set x1 [$box xMax]
                set y1 [$box yMax]
                set count [expr {max(1, round(double(max($x1 - $x0, $y1 - $y0)) / $pitch))}]
                for {set k 0} {$k < $count} {incr k} {
                    if {$x1 - $x0 >= $y1 - $y0} {
                        set rect [list [expr {$x0 + round(double($x1 - $x0) * $k / $count)}] $y0 \
                            [expr {$x0 + round(double($x1 - $x0) * ($k + 1) / $count)}] $y1]
                    } else {
                        set rect [list $x0 [expr {$y0 + round(double($y1 - $y0) * $k / $count)}] \
                            $x1 [expr {$y0 + round(double($y1 - $y0) * ($k + 1) / $count)}]]
                    }
                    dict incr pieces [$term getName]
                    set piece [$term getName]_[dict get $pieces [$term getName]]
                    puts $lef "  PIN $piece\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER $layer ;"
                    puts $lef "        RECT [join [lmap value $rect {um $value}]] ;\n    END\n  END $piece"
                }
            }
        }
    }
    puts $lef "END $stand_in_name\n\nEND LIBRARY"
    close $lef
    read_lef -library $lef_name
    set stand_in [$db findMaster $stand_in_name]
    if {$stand_in eq "NULL"} {
        fail "$lef_name gave no master $stand_in_name"
    }

    # Put a stand-in over each slice
    # The slice's own supply pins leave the nets, so that its current is drawn
    # at the pieces alone.
    foreach inst $slices {
        set name [$inst getName]
        set copy [odb::dbInst_create $block $stand_in ${name}_spread]
        $copy setOrient [$inst getOrient]
        $copy setLocation {*}[$inst getLocation]
        $copy setPlacementStatus FIRM
        foreach term [$stand_in getMTerms] {
            set supply_term [regsub {_[0-9]+$} [$term getName] {}]
            set net [[$inst findITerm $supply_term] getNet]
            if {$net eq "NULL"} {
                fail "$name has no net on $supply_term"
            }
            [$copy findITerm [$term getName]] connect $net
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                $iterm disconnect
            }
        }
        set_pdnsim_inst_power -inst [$copy getName] -power $slice_watts
        dict set parts $name [$copy getName]
    }
    puts "ir: spread, each slice's current drawn evenly at [join [lmap {term count} $pieces {format "%d %s" $count $term}] { and }]\
        pieces of its supply pins ($lef_name)"
} else {
    puts "ir: not spread, each slice's current drawn at the middle of its supply pin shapes"
}

# Set the supply voltages
set supply [number IR_SUPPLY]
foreach net [$block getNets] {
    if {[$net getSigType] eq "POWER"} {
        set_pdnsim_net_voltage -net [$net getName] -voltage $supply
    } elseif {[$net getSigType] eq "GROUND"} {
        set_pdnsim_net_voltage -net [$net getName] -voltage 0
    }
}

# Solve each net
set source_layer $::env(IR_SOURCE_LAYER)
set worst_pct 0.0
set results {}
foreach net_name $::env(IR_NETS) {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        fail "no net $net_name in the layout"
    }

    # Feed the net at its pin shapes on the source layer only
    # The solver takes every pin shape as an ideal source. So all of them become
    # plain wires, and the shapes on the source layer form one new pin.
    set wire [odb::dbSWire_create $net ROUTED]
    set sources {}
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                set layer [$box getTechLayer]
                set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                odb::dbSBox_create $wire $layer {*}$rect STRIPE
                if {[$layer getName] eq $source_layer} {
                    lappend sources [list $layer {*}$rect]
                }
            }
            odb::dbBPin_destroy $pin
        }
    }
    if {[llength $sources] == 0} {
        fail "$net_name has no pin shapes on $source_layer"
    }
    set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
    foreach source $sources {
        odb::dbBox_create $pin {*}$source
    }
    $pin setPlacementStatus FIRM
    puts "ir: $net_name fed at [llength $sources] pin shapes on $source_layer"

    set voltage_file [file join $work $net_name.voltage.csv]
    set current_file [file join $work $net_name.current.csv]
    file delete $voltage_file $current_file
    if {[catch {analyze_power_grid -net $net_name -voltage_file $voltage_file -enable_em -em_outfile $current_file} message]} {
        fail "the solver stopped on $net_name: $message"
    }

    # Find the worst drop, in the top and in each slice
    if {[$net getSigType] eq "POWER"} {
        set nominal $supply
    } else {
        set nominal 0.0
    }
    set voltages [open $voltage_file]
    set header [split [gets $voltages] ,]
    set columns {}
    foreach column {Instance {X location} {Y location} Voltage} {
        set index [lsearch -exact $header $column]
        if {$index < 0} {
            fail "$voltage_file has no column '$column'"
        }
        lappend columns $index
    }
    set wanted [dict values $parts]
    set worst [dict create]
    set rows 0
    while {[gets $voltages line] >= 0} {
        lassign [lmap index $columns {lindex [split $line ,] $index}] instance x y voltage
        if {![string is double -strict $voltage]} {
            fail "$voltage_file: no voltage in line '$line'"
        }
        set drop [expr {abs($voltage - $nominal)}]
        incr rows
        foreach part [list top $instance] {
            if {$part ne "top" && $part ni $wanted} {
                continue
            }
            if {![dict exists $worst $part] || $drop > [lindex [dict get $worst $part] 0]} {
                dict set worst $part [list $drop $instance $x $y]
            }
        }
    }
    close $voltages
    if {$rows != [llength [$net getITerms]]} {
        fail "$voltage_file has $rows pins, the net has [llength [$net getITerms]]"
    }

    # Sum the via current between each M6 strap of a slice and M7
    set currents [open $current_file]
    set header [gets $currents]
    if {![string match "Node0 Layer,*Current" $header]} {
        fail "$current_file does not start with the expected header"
    }
    set straps [dict create]
    while {[gets $currents line] >= 0} {
        lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 current
        if {$layer0 ne "M6" || $layer1 ne "M7"} {
            continue
        }
        set x [expr {round($x0 * $dbu)}]
        set y [expr {round($y0 * $dbu)}]
        foreach inst $slices {
            set box [$inst getBBox]
            if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
                set strap [list [$inst getName] $y]
                if {[dict exists $straps $strap]} {
                    set current [expr {$current + [dict get $straps $strap]}]
                }
                dict set straps $strap $current
                break
            }
        }
    }
    close $currents

    # Report the net
    puts "ir: $net_name          drop (mV)  drop (%)  current per strap (mA)  worst at"
    dict for {label part} $parts {
        if {![dict exists $worst $part]} {
            fail "$voltage_file has no voltage for $part"
        }
        lassign [dict get $worst $part] drop instance x y
        set pct [expr {100.0 * $drop / $supply}]
        set range ""
        set sums [lsort -real [dict values [dict filter $straps key [list $label *]]]]
        if {[llength $sums] > 0} {
            set range [format "%.2f to %.2f" [expr {[lindex $sums 0] * 1000}] [expr {[lindex $sums end] * 1000}]]
        }
        puts [format "ir:   %-12s %8.2f %9.3f  %-22s  %s (%s, %s)" $label [expr {$drop * 1000}] $pct $range \
            [string map {\\ {}} $instance] $x $y]
    }
    set drop [lindex [dict get $worst top] 0]
    set pct [expr {100.0 * $drop / $supply}]
    lappend results [format "%s %.3f %%" $net_name $pct]
    set worst_pct [expr {max($worst_pct, $pct)}]
}

# Judge against the limit
set limit [number IR_LIMIT]
if {$worst_pct <= $limit} {
    puts "check-ir-top: PASS, [join $results {, }] (at most $limit %)"
} else {
    puts "check-ir-top: FAIL, [join $results {, }] (at most $limit %)"
    exit 1
}
