# wab_top layout picture

source [file join [file dirname [info script]] lefs.tcl]
read_def $::env(PICTURE_DEF)

# Draw cells at this scale, and leave the supply mesh out
save_image -width $::env(PICTURE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Misc/Detailed view} true} $::env(PICTURE_FILE)
