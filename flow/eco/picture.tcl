# wab_top ECO picture

source [file join [file dirname [info script]] .. top lefs.tcl]
read_def $::env(PICTURE_DEF)

# Mark the ECO's cells over the spine around the register port
select -type Inst -name eco_cell_* -highlight 0
select -type Inst -name u_reg_port.zone_wait* -highlight 1
save_image -width $::env(PICTURE_WIDTH) -area $::env(PICTURE_AREA) -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {{Misc/Detailed view} true} $::env(PICTURE_FILE)
