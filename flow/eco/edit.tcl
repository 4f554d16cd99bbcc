# wab_top functional ECO

set script_dir [file dirname [info script]]
source [file join $script_dir .. top corners.tcl]
source $script_dir/common.tcl
read_db $::env(ECO_START)
read_constraints 1
source $::env(ECO_CONES)

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set start_cells [record_cells]
set file [open $build/start_cells.txt w]
puts $file [join [lmap name [dict keys $start_cells] { expr {[string match FILLER* $name] ? [continue] : $name} }] "\n"]
close $file

# Free the rows and open the routing for changes
remove_fillers
global_route -start_incremental

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the database"
    }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    return $iterm
}

# New nets of the cones, and the nets they share with the release
set nets [dict create]
proc eco_net {name} {
    if {![dict exists $::nets $name]} {
        set net [odb::dbNet_create $::block $name]
        if {$net eq "NULL"} {
            error "eco: cannot create net $name"
        }
        dict set ::nets $name $net
    }
    dict get $::nets $name
}

# Leaf clock nets for the new registers
# They are the leaves of the changed registers, less any that clocks a spine
# station, whose slice-port timing the added load would move.
set leaves [dict create]
foreach row $eco_registers {
    lassign $row name master kind
    if {$kind ne "changed"} {
        continue
    }
    set leaf [[find_iterm [find_inst $name] CLK] getNet]
    set stations 0
    foreach iterm [$leaf getITerms] {
        if {[string match u_station_* [[$iterm getInst] getName]]} {
            incr stations
        }
    }
    if {!$stations} {
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set leaves [$leaf getName] [[$iterm getInst] getLocation]
            }
        }
    }
}
puts "eco: [dict size $leaves] leaf clock nets for new registers: [lsort [dict keys $leaves]]"

proc nearest_leaf {location} {
    lassign $location x y
    set best ""
    foreach {name place} $::leaves {
        set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    [ord::get_db_block] findNet $best
}

# Add the new registers as scan flops, clocked and placed by the register they feed
set new_flops {}
set anchors [dict create]
foreach row $eco_registers {
    lassign $row name master kind data_net output_net anchor
    if {$kind ne "new"} {
        continue
    }
    if {![regexp {^DFFHQNx([1-3])_(ASAP7_75t_\w+)$} $master -> drive flavor]} {
        error "eco: new register $name is a $master, which has no scan twin"
    }
    set anchor_inst [find_inst $anchor]
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$flavor] [string map {[ \\[ ] \\]} $name]]
    [find_iterm $flop CLK] connect [nearest_leaf [$anchor_inst getLocation]]
    [find_iterm $flop SE] connect $scan_enable
    [find_iterm $flop QN] connect [eco_net $output_net]
    lappend new_flops $flop
    dict set anchors [$flop getName] $anchor_inst
}
puts "eco: [llength $new_flops] new registers"

# Tie the cones' edges to the release's nets
# An input port enters through its port buffer and the hold buffers behind it,
# so a cone takes the net at the end of that chain, where the release's own
# logic hangs.
foreach row $eco_boundary {
    lassign $row name kind source pin
    switch $kind {
        driver {
            set iterm [find_iterm [find_inst $source] $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "eco_open_$name"]
                $iterm connect $net
            }
        }
        port {
            set bterm [$block findBTerm $source]
            if {$bterm eq "NULL"} {
                error "eco: no port $source"
            }
            set net [$bterm getNet]
            while 1 {
                set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
                if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                    break
                }
                set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
            }
        }
        default {
            error "eco: edge $name of kind $kind is not handled"
        }
    }
    dict set nets $name $net
}

# Copy the cones
set new_cells {}
foreach row $eco_cells {
    lassign $row name master
    set cell_master [$db findMaster $master]
    if {$cell_master eq "NULL"} {
        error "eco: no master $master"
    }
    lappend new_cells [odb::dbInst_create $block $cell_master $name]
}
foreach row $eco_pins {
    lassign $row name pin net_name
    [find_iterm [find_inst $name] $pin] connect [eco_net $net_name]
}

# Move each changed register onto its new cone, and connect the new ones
set old_inputs {}
foreach row $eco_registers {
    lassign $row name master kind data_net output_net anchor
    set data [find_iterm [find_inst $name] D]
    if {$kind eq "changed"} {
        lappend old_inputs [[$data getNet] getName]
        $data disconnect
    }
    $data connect [eco_net $data_net]
}

# Remove the cells that only fed the old cones
proc has_loads {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

set removed {}
set lost_loads {}
while {[llength $old_inputs]} {
    set net [$block findNet [lindex $old_inputs 0]]
    set old_inputs [lrange $old_inputs 1 end]
    if {$net eq "NULL" || [has_loads $net] || [$net isSpecial]} {
        continue
    }
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
    foreach inst $drivers {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend old_inputs [[$iterm getNet] getName]
                lappend lost_loads [[$iterm getNet] getName]
            }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
    }
    if {![llength [$net getITerms]]} {
        odb::dbNet_destroy $net
    }
}
puts "eco: [llength $new_cells] cells copied, [llength $removed] cells removed"
set file [open $build/removed_cells.txt w]
puts $file [join [lsort $removed] "\n"]
close $file

# Stitch the new registers into the scan chain in front of the first register they feed
# Each one shifts on its own QN, as every flop of the chains does.
if {[llength $new_flops]} {
    set first_anchor [find_inst [lindex [lsearch -index 2 -inline -all $eco_registers new] 0 5]]
    set scan_input [find_iterm $first_anchor SI]
    set chain_net [$scan_input getNet]
    $scan_input disconnect
    foreach flop $new_flops {
        [find_iterm $flop SI] connect $chain_net
        set chain_net [[find_iterm $flop QN] getNet]
    }
    $scan_input connect $chain_net
    puts "eco: [llength $new_flops] registers stitched in front of [$first_anchor getName]"
}

# Place the new cells in the register port
# Each starts at the mean of what it connects to, held inside the box of the
# changed registers.
set port_box [list 1e12 1e12 -1e12 -1e12]
foreach row $eco_registers {
    if {[lindex $row 2] eq "changed"} {
        lassign [[find_inst [lindex $row 0]] getLocation] x y
        set port_box [list [expr {min([lindex $port_box 0], $x)}] [expr {min([lindex $port_box 1], $y)}] \
            [expr {max([lindex $port_box 2], $x)}] [expr {max([lindex $port_box 3], $y)}]]
    }
}
puts [format "eco: changed registers within %.1f %.1f %.1f %.1f um" {*}[lmap value $port_box { expr {$value / 1000.0} }]]
foreach flop $new_flops {
    $flop setLocation {*}[[dict get $anchors [$flop getName]] getLocation]
}
set placed [dict create]
foreach flop $new_flops {
    dict set placed [$flop getName] [$flop getLocation]
}
for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $new_cells {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                set name [$neighbour getName]
                if {$name eq [$inst getName]} {
                    continue
                }
                if {[dict exists $placed $name]} {
                    lassign [dict get $placed $name] x y
                } elseif {[dict exists $start_cells $name] && ![[$neighbour getMaster] isBlock]} {
                    lassign [$neighbour getLocation] x y
                } else {
                    continue
                }
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
            set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            set x [expr {int(min(max($x, [lindex $port_box 0]), [lindex $port_box 2]))}]
            set y [expr {int(min(max($y, [lindex $port_box 1]), [lindex $port_box 3]))}]
            dict set placed [$inst getName] [list $x $y]
        }
    }
}
foreach inst [concat $new_flops $new_cells] {
    if {![dict exists $placed [$inst getName]]} {
        error "eco: no place found for [$inst getName]"
    }
    $inst setLocation {*}[dict get $placed [$inst getName]]
    $inst setPlacementStatus PLACED
}

# Legalize the new cells alone, and route what changed
legalize_changes $start_cells
global_connect
puts "eco: [open_changed_nets $start_cells $lost_loads] routed nets opened"
puts "eco: [route_changes $reports/eco_edit_drc.rpt] markers after detailed routing"

write_db $build/edit.odb
