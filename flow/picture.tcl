# ============================================================================
# picture.tcl : layout picture of a saved stage
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set stage   [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "3_place"}]
set picture [file normalize [expr {[info exists ::env(PICTURE_FILE)] ? $::env(PICTURE_FILE) : "$flow_dir/$stage.png"}]]

read_views
read_def $flow_dir/$stage.def

# Cells, macros and pads over the keep-out, without the supply straps
# that would hide them.
save_image -resolution 3.0 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    $picture
