# wab_top power grid

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails and straps in the spine and the mesh over the die
# The top's supply pins are its M9 straps. M8 and M9 carry nothing but supply.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M9 -width 1.6 -pitch 10.8 -offset 2.7
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the slices' M6 supply pins to the mesh through M7 straps
# A stack from M9 straight down to M6 would have pdngen drop the mesh's M8 over
# the slices, and stacks passing beside the wide M8 straps are refused, so each
# slice gets M7 straps of its own that the mesh's M8 lands on.
define_pdn_grid -name slices -macro -cells wab_slice -voltage_domains CORE
add_pdn_stripe -grid slices -layer M7 -width 0.544 -pitch 10.8 -offset 2.0
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}

# Strap the SRAMs' M4 supply pins on M5
define_pdn_grid -name srams -macro -cells {fakeregfile_64x64 fakeram_256x128} \
    -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen -failed_via_report $reports/floorplan_failed_vias.rpt

# Check that every supply shape is connected
check_power_grid -net VDD
check_power_grid -net VSS
