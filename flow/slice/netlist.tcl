# Slice netlist from placement

set results $::env(RESULTS_DIR)

# Read the placed slice
read_db $results/place.odb

# Write the netlist without taps
# Taps have no function and no timing view, so they stay out.
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(NETLIST_OUT)
puts "netlist: wrote $::env(NETLIST_OUT) from $results/place.odb"
