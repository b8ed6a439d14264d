# ============================================================================
# picture.tcl : layout picture of a saved stage
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set stage   [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "3_place"}]
set view    [expr {[info exists ::env(PICTURE_VIEW)] ? $::env(PICTURE_VIEW) : "layout"}]
set picture [file normalize [expr {[info exists ::env(PICTURE_FILE)] ? $::env(PICTURE_FILE) : "$flow_dir/$stage.png"}]]

read_views
read_def $flow_dir/$stage.def
file delete $picture

# ---------------------------------------------------------------- layout
# Cells, macros and pads over the keep-out, without the supply straps
# that would hide them.
if {$view eq "layout"} {
    save_image -resolution 3.0 \
        -display_option {Nets/Power false} \
        -display_option {Nets/Ground false} \
        -display_option {Misc/Instances/Names false} \
        $picture
}

# ---------------------------------------------------------------- overview
# At the overview's width a standard cell is less than a pixel high, and
# the viewer leaves such cells out. Every instance is therefore drawn as a
# highlight group of its kind, which the viewer fills at any size, and the
# keep-out by its routing obstructions, the only ones of the block.
# Groups 2, 0, 7 and 3 are the viewer's cyan, green, blue and magenta.
set overview_width 580
set ring_group     2
set macro_group    0
set cell_group     7
set keepout_group  3

# The spares view marks spare cells in the viewer's red (group 4) over
# the same overview, at a width where every group stands apart.
set spare_width    1400
set spare_group    4

if {$view eq "overview" || $view eq "spares"} {
    gui::show {
        gui::fit
        gui::set_display_controls "*" visible false

        foreach inst [[ord::get_db_block] getInsts] {
            set master [$inst getMaster]
            if {$view eq "spares" && [string match spare_* [$inst getName]]} {
                gui::highlight_inst [$inst getName] $spare_group
            } elseif {[$master getType] eq "BLOCK"} {
                gui::highlight_inst [$inst getName] $macro_group
            } elseif {[$master isCore]} {
                if {![$master isFiller]} {
                    gui::highlight_inst [$inst getName] $cell_group
                }
            } else {
                gui::highlight_inst [$inst getName] $ring_group
            }
        }
        select -type Obstruction -highlight $keepout_group

        save_image -width [expr {$view eq "spares" ? $spare_width : $overview_width}] $picture
    } false
}

# The viewer only warns when it cannot write a picture.
if {![file exists $picture]} {
    error "picture: no $view picture written to $picture"
}
