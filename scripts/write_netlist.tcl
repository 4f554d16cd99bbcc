# Netlist of a layout

read_db $::env(NETLIST_DB)

# Leave out cells without function
# Taps, fill and decap have no model in simulation.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "netlist: $::env(NETLIST_OUT) from $::env(NETLIST_DB), [llength $physical] physical-only masters left out"
