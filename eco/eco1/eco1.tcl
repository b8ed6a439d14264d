# ============================================================================
# eco1.tcl : functional ECO 1 on the routed release database
# ============================================================================

source [file join [file dirname [info script]] .. .. flow settings.tcl]
source $script_dir/corners.tcl

set patch_dir $::env(ECO_PATCH_DIR)
set report_dir $flow_dir/reports
file mkdir $report_dir

load_corners 7_start
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# ---------------------------------------------------------------- start cells
# Fillers leave no room for the new cells. They come out first and go back
# into the same gaps, under the same names, after placement. Every other
# placed cell of the release is locked, so that only the new cells move, and
# goes back to PLACED at the end.
remove_fillers
set start_placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend start_placed [$inst getName]
        $inst setPlacementStatus LOCKED
    }
}
puts "ECO locked [llength $start_placed] placed cells"

# ---------------------------------------------------------------- netlist edits
global_route -start_incremental
source $patch_dir/edits.tcl

# ---------------------------------------------------------------- placement
# Each new cell starts at the centre of the placed cells that it drives,
# since its output wire is the one that its own delay depends on, or of all
# the placed cells that it connects to where it drives none yet. The
# legaliser then moves it to the nearest free sites.
proc read_names {file_name} {
    set channel [open $file_name]
    set names [split [string trim [read $channel]] "\n"]
    close $channel
    return $names
}

proc placed_centre {inst outputs_only} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {$outputs_only && ![$iterm isOutputSignal]} {
            continue
        }
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst || ![$peer isPlaced]} {
                continue
            }
            set box [$peer getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set dbu [$block getDbUnitsPerMicron]
set new_cells [read_names $patch_dir/added.txt]
set pending $new_cells
for {set pass 0} {$pass < 20 && [llength $pending] > 0} {incr pass} {
    set later {}
    foreach name $pending {
        set inst [$block findInst $name]
        set centre [placed_centre $inst 1]
        if {$centre eq {}} {
            set centre [placed_centre $inst 0]
        }
        if {$centre eq {}} {
            lappend later $name
            continue
        }
        lassign $centre x y
        place_inst -name $name -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -status PLACED
    }
    set pending $later
}
if {[llength $pending] > 0} {
    error "ECO cells without a placed neighbour: $pending"
}

detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- routing
# The wires of every net whose pins changed are taken out, so that the router
# routes them again from their new guides.
set rerouted 0
foreach name [read_names $patch_dir/nets.txt] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "ECO net $name is not in the database"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "ECO wires destroyed on $rerouted nets"
global_route -end_incremental

repair_antennas $diode_cell -ratio_margin 10
source $script_dir/fill.tcl

detailed_route {*}$detail_route_limits -output_drc $report_dir/eco1_drc.rpt -verbose 1
check_antennas -report_file $report_dir/eco1_antenna.rpt

# ---------------------------------------------------------------- start cells
foreach name $start_placed {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus PLACED
    }
}
save_stage eco1_route
