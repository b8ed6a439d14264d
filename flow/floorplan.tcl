# ============================================================================
# floorplan.tcl : outline, pad ring, macros, keep-out, grid, scan swap
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

load_stage 1_synth

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- core size
# Standard cells count with their scan twins and the growth allowance.
# Macros and the keep-out count at their full area.
array set scan_master $scan_pairs
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    switch [$master getType] {
        BLOCK {
            set macro_area [expr {$macro_area + $area}]
        }
        CORE - CORE_TIEHIGH - CORE_TIELOW - CORE_ANTENNACELL {
            set name [$master getName]
            if {[info exists scan_master($name)]} {
                set twin [[ord::get_db] findMaster $scan_master($name)]
                set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
            }
            set cell_area [expr {$cell_area + $area}]
        }
    }
}

set core_area   [expr {($cell_area * (1.0 + $growth_allowance) + $macro_area) / $target_utilization}]
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $site_name] ne "NULL"} {
        set site [$lib findSite $site_name]
    }
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]
set core_width  [expr {$site_width * round(sqrt($core_area * $core_aspect) / $site_width)}]
set core_height [expr {$row_height * round($core_width / $core_aspect / $row_height)}]

# A derived part keeps its release's outline: CORE_SIZE gives the core's
# width and height in um, in place of the size from the netlist.
if {[info exists ::env(CORE_SIZE)] && $::env(CORE_SIZE) ne ""} {
    lassign $::env(CORE_SIZE) core_width core_height
    puts [format "FLOORPLAN core size given: %.2f x %.2f um" $core_width $core_height]
}

# The core corner sits on the site grid, the die on whole microns.
set edge        [expr {$seal_room + $bond_size + $pad_depth + $ring_room}]
set edge_x      [expr {$site_width * ceil($edge / $site_width)}]
set edge_y      [expr {$row_height * ceil($edge / $row_height)}]
set die_width   [expr {ceil($core_width + 2 * $edge_x)}]
set die_height  [expr {ceil($core_height + 2 * $edge_y)}]

# Rounding the die up to whole microns can carry it past the outline goal.
# A row less then keeps the aspect within 0.3%.
while {$die_width * $die_height > $die_area_limit} {
    set core_height [expr {$core_height - $row_height}]
    set die_height  [expr {ceil($core_height + 2 * $edge_y)}]
}

puts [format "FLOORPLAN cells %.0f um2 (scan, before growth), macros %.0f um2" $cell_area $macro_area]
puts [format "FLOORPLAN core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $edge_x $edge_y [expr {$edge_x + $core_width}] [expr {$edge_y + $core_height}]]

# ---------------------------------------------------------------- tracks
make_tracks Metal1    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal2    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal3    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal4    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal5    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------- stages
source $script_dir/pads.tcl
source $script_dir/macros.tcl
source $script_dir/keepout.tcl
source $script_dir/scan_swap.tcl
source $script_dir/pdn.tcl

check_setup -verbose
save_stage 2_floorplan
