# wab_top pin placement

set spine_span "[expr {[um $spine_left] + 1.0}]-[expr {[um $spine_right] - 1.0}]"

# Place the core clock at the spine's axis
# The clock tree runs from here straight down the spine to the die centre.
place_pin -pin_name clk -layer M7 -location [list [um $center_x] [um $die_height]] \
    -pin_size {0.064 0.8} -force_to_die_boundary

# Keep host, register and reset pins on the north edge over the spine
set north_ports [get_ports {host_* reg_* rst_n}]
set_io_pin_constraint -pin_names [lmap port $north_ports {get_full_name $port}] -region top:$spine_span

# Keep DRAM, media and scan pins on the south edge over the spine
set south_ports [get_ports {dram_* media_* scan_*}]
set_io_pin_constraint -pin_names [lmap port $south_ports {get_full_name $port}] -region bottom:$spine_span

# Place the rest on M5 and M7, two tracks apart
place_pins -hor_layers M4 -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks
