# ============================================================================
# eco1_metal.tcl : ECO 1 in metal on the spare base's spares
# ============================================================================

source [file join [file dirname [info script]] .. .. flow settings.tcl]
source $script_dir/corners.tcl

set patch_dir $::env(ECO_PATCH_DIR)
set report_dir $flow_dir/reports
file mkdir $report_dir

load_corners 7_start
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

proc read_lines {file_name} {
    set channel [open $file_name]
    set lines {}
    foreach line [split [read $channel] "\n"] {
        if {[string trim $line] ne "" && ![string match "#*" $line]} {
            lappend lines $line
        }
    }
    close $channel
    return $lines
}

# Every cell keeps its place, and the fillers stay where they are.
set start_placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend start_placed $inst
        $inst setPlacementStatus LOCKED
    }
}

# ---------------------------------------------------------------- spare choice
# Each candidate carrier of the patch is joined in turn, timed on the
# placement's wire estimate, and taken out again. The one whose worst path
# through its cells keeps the most setup slack is kept.
proc candidate_slack {cells} {
    set worst 1e30
    foreach cell $cells {
        foreach pin [get_pins -quiet $cell/*] {
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set paths [find_timing_paths -through $pin -path_delay max -group_path_count 1]
            foreach path $paths {
                set worst [expr {min($worst, [get_property $path slack])}]
            }
        }
    }
    return $worst
}

# Spares and their tie nets are kept from optimization in the base, so
# they are released around each edit.
proc spare_touch {number cells flag} {
    global patch_dir
    set block [ord::get_db_block]
    foreach cell $cells {
        set inst [$block findInst $cell]
        if {$inst eq "NULL"} {
            error "ECO spare $cell is not in the database"
        }
        $inst setDoNotTouch $flag
    }
    foreach name [read_lines $patch_dir/nets_$number.txt] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [string match spare_* $name]} {
            $net setDoNotTouch $flag
        }
    }
}

set best {}
set best_slack -1e30
set choice_lines {}
foreach line [read_lines $patch_dir/candidates.txt] {
    set number [lindex $line 0]
    set cells [split [lindex $line 1] ","]
    spare_touch $number $cells 0
    source $patch_dir/edits_$number.tcl
    estimate_parasitics -placement
    set slack [candidate_slack $cells]
    source $patch_dir/undo_$number.tcl
    spare_touch $number $cells 1
    lappend choice_lines [format "candidate %s %s slack %.3f ns" $number [lindex $line 1] $slack]
    if {$slack > $best_slack} {
        set best_slack $slack
        set best $number
        set best_cells $cells
    }
}
if {$best eq {}} {
    error "ECO no candidate spare in $patch_dir/candidates.txt"
}
lappend choice_lines [format "chosen %s %s slack %.3f ns" $best [join $best_cells ","] $best_slack]
set channel [open $report_dir/eco1_metal_choice.rpt w]
puts $channel [join $choice_lines "\n"]
close $channel
puts [join $choice_lines "\n"]

# ---------------------------------------------------------------- netlist edits
global_route -start_incremental
spare_touch $best $best_cells 0
source $patch_dir/edits_$best.tcl
spare_touch $best $best_cells 1

# ---------------------------------------------------------------- routing
# Only the wires of the nets whose pins changed are taken out. Antennas are
# left to the router, since a metal-only change may add no diode.
set rerouted 0
foreach name [read_lines $patch_dir/nets_$best.txt] {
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

detailed_route {*}$detail_route_limits -output_drc $report_dir/eco1_metal_drc.rpt -verbose 1
set antenna_faults [check_antennas -report_file $report_dir/eco1_metal_antenna.rpt]
if {$antenna_faults > 0} {
    error "ECO $antenna_faults antenna violations after routing"
}

# ---------------------------------------------------------------- start cells
foreach inst $start_placed {
    $inst setPlacementStatus PLACED
}
save_stage eco1_metal_route
