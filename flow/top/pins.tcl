# wab_top pin placement

set spine_span "[expr {[um $spine_left] + 1.0}]-[expr {[um $spine_right] - 1.0}]"

# Place the core clock at the spine's axis
# The clock tree runs from here straight down the spine to the die centre.
place_pin -pin_name clk -layer M7 -location [list [um $center_x] [um $die_height]] \
    -pin_size {0.032 0.8} -force_to_die_boundary

# Keep host, register and reset pins on the north edge over the spine
set north_ports [get_ports {host_* reg_* rst_n}]
set_io_pin_constraint -pin_names [lmap port $north_ports {get_full_name $port}] -region top:$spine_span

# Keep DRAM, media and scan pins on the south edge over the spine
set south_ports [get_ports {dram_* media_* scan_*}]
set_io_pin_constraint -pin_names [lmap port $south_ports {get_full_name $port}] -region bottom:$spine_span

# Keep pins off the M5 straps on the north and south edges
# A strap's via stack to the edge rail has an M4 pad, and a pin beside it
# leaves the router no legal way out of the pin.
set strap_clearance 0.3
set reach [dbu 1.0]
set excluded {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getDY] <= [$box getDX]
                || [$box xMax] < $spine_left || [$box xMin] > $spine_right} {
                continue
            }
            set range [format "%.3f-%.3f" [expr {[um [$box xMin]] - $strap_clearance}] [expr {[um [$box xMax]] + $strap_clearance}]]
            if {[$box yMax] >= $die_height - $reach} {
                lappend excluded -exclude top:$range
            }
            if {[$box yMin] <= $reach} {
                lappend excluded -exclude bottom:$range
            }
        }
    }
}
set excluded [lsort -unique -stride 2 -index 1 $excluded]
puts "pins: [expr {[llength $excluded] / 2}] stretches of the north and south edges beside M5 straps closed to pins"

# Close the edge from the monitor's slice to past the keep-out
# A pin across the keep-out would have to leave through it, where M1 to M5
# are barred, and pins in the routing gap would take the tracks by which that
# slice's M4 pins leave past it.
set near_north [expr {$my0 + $my1 > 2 * $center_y}]
set edge_name [expr {$near_north ? "top" : "bottom"}]
if {$monitor_side eq "w"} {
    set closed [list [um $spine_left] [expr {[um $mx1] + 1.0}]]
} else {
    set closed [list [expr {[um $mx0] - 1.0}] [um $spine_right]]
}
lappend excluded -exclude $edge_name:[join $closed -]

# Place the rest on M3, M5 and M7, two tracks apart
# The edge beside the keep-out keeps about half the spine for its pins (707 on
# the south edge), which M5 and M7 alone cannot hold two tracks apart. Pins on
# every track left spacing faults beside their vias that routing did not clear.
place_pins -hor_layers M4 -ver_layers {M3 M5 M7} -min_distance 2 -min_distance_in_tracks {*}$excluded
