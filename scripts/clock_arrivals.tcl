# ============================================================================
# clock_arrivals.tcl : macro clock advance and spare flop arrivals
# ============================================================================

# One corner per session: with both corners loaded, the fast corner would
# take slow delays.
source [file join [file dirname [info script]] .. flow settings.tcl]
source $script_dir/corners.tcl

set stage       $::env(TIMING_STAGE)
set corner      $::env(TIMING_CORNER)
set report_file $::env(CLOCK_REPORT)
set sdc_dir     [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "sdc"}]

set clock_name  clk_core
set near_radius 100.0

# ---------------------------------------------------------------- views
if {$corner eq "slow"} {
    set corner_libs $slow_libs
} elseif {$corner eq "fast"} {
    set corner_libs $fast_libs
} else {
    error "CLOCK corner $corner is neither slow nor fast"
}
foreach lib $corner_libs {
    read_liberty $lib
}
read_db $flow_dir/$stage.odb

# ---------------------------------------------------------------- constraints
set ::clock_tree_built 1
read_sdc $sdc_dir/flcs_func.sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- parasitics
if {![file exists $flow_dir/${stage}_rc.spef]} {
    error "CLOCK no parasitics $flow_dir/${stage}_rc.spef"
}
read_spef $flow_dir/${stage}_rc.spef

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- helpers
proc checked {pin value} {
    if {![string is double -strict $value] || abs($value) > 1.0e6} {
        error "CLOCK no clock arrival at [get_full_name $pin]"
    }
    return $value
}

proc clock_names {pin} {
    set names {}
    foreach clock [get_property $pin clocks] {
        lappend names [get_name $clock]
    }
    return $names
}

# count, min, mean and max of a list of arrivals
proc statistics {values} {
    set count [llength $values]
    if {$count == 0} {
        return {0 - - -}
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
    return [list $count [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

proc number {value} {
    if {$value eq "-"} {
        return -
    }
    return [format %.3f $value]
}

# ---------------------------------------------------------------- registers
# Every flop but the macros, with its clock, its late clock arrival and the
# centre of its cell. The macros count among the registers of the timer.
set flop_clock   [dict create]
set flop_arrival [dict create]
set flop_place   [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [get_cells -of_objects $pin]
    if {[string match RM_IHPSG13* [get_property $inst ref_name]]} {
        continue
    }
    set name [get_full_name $inst]
    set clocks [clock_names $pin]
    if {[llength $clocks] == 0} {
        dict set flop_clock $name -
    } else {
        set clock [expr {$clock_name in $clocks ? $clock_name : [lindex $clocks 0]}]
        dict set flop_clock $name $clock
        dict set flop_arrival $name \
            [checked $pin [register_latency $pin [get_property [get_clocks $clock] period]]]
    }
    set db_inst [$block findInst $name]
    if {$db_inst eq "NULL"} {
        error "CLOCK register $name is not in the layout database"
    }
    set box [$db_inst getBBox]
    dict set flop_place $name [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Registers of the macro's clock among a set of cells, and how many of
# another clock are left out.
proc macro_registers {cells} {
    global flop_clock clock_name
    set names {}
    set other 0
    foreach cell $cells {
        set name [get_full_name $cell]
        if {![dict exists $flop_clock $name]} {
            continue
        }
        if {[dict get $flop_clock $name] eq $clock_name} {
            lappend names $name
        } else {
            incr other
        }
    }
    return [list [lsort -unique $names] $other]
}

proc arrivals_of {names} {
    global flop_arrival
    set values {}
    foreach name $names {
        lappend values [dict get $flop_arrival $name]
    }
    return $values
}

set channel [open $report_file w]
puts $channel [format "CLOCK ARRIVALS  stage %s  corner %s  mode func  clock %s  radius_um %.1f" \
    $stage $corner $clock_name $near_radius]

# ---------------------------------------------------------------- macros
# Launch registers start the paths into the macro's data, address and
# enable pins, capture registers end the paths from its outputs.
puts $channel ""
puts $channel "section macros"
set macro_names {}
foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13*"] {
    lappend macro_names [get_full_name $macro]
}
foreach macro_name [lsort $macro_names] {
    set macro [get_cells $macro_name]
    set clock_pins {}
    set data_pins {}
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {[string match *CLK [get_property $pin lib_pin_name]]} {
            lappend clock_pins $pin
        } else {
            lappend data_pins $pin
        }
    }
    set output_pins [get_pins -of_objects $macro -filter "direction == output"]

    puts $channel ""
    puts $channel [format "macro    %s  cell %s" $macro_name [get_property $macro ref_name]]
    set late {}
    foreach pin $clock_pins {
        if {$clock_name ni [clock_names $pin]} {
            error "CLOCK $clock_name does not reach [get_full_name $pin]"
        }
        set pin_name [get_property $pin lib_pin_name]
        set pin_late [checked $pin [get_property $pin arrival_max_rise]]
        set pin_early [checked $pin [get_property $pin arrival_min_rise]]
        dict set late $pin_name $pin_late
        puts $channel [format "pin      %-12s late %7.3f  early %7.3f" $pin_name $pin_late $pin_early]
    }

    lassign [macro_registers [get_fanin -to $data_pins -startpoints_only -only_cells]] launch launch_other
    lassign [macro_registers [get_fanout -from $output_pins -endpoints_only -only_cells]] capture capture_other
    set both [lsort -unique [concat $launch $capture]]
    set means {}
    foreach group {launch capture both} other [list $launch_other $capture_other \
            [expr {$launch_other + $capture_other}]] {
        lassign [statistics [arrivals_of [set $group]]] count minimum mean maximum
        dict set means $group $mean
        puts $channel [format "%-8s count %5d  min %7s  mean %7s  max %7s  other %d" $group $count \
            [number $minimum] [number $mean] [number $maximum] $other]
    }

    foreach pin_name [dict keys $late] {
        set line [format "advance  %-12s" $pin_name]
        foreach group {launch capture both} {
            set mean [dict get $means $group]
            if {$mean eq "-"} {
                append line [format "  %s %7s" $group -]
            } else {
                append line [format "  %s %7.3f" $group [expr {$mean - [dict get $late $pin_name]}]]
            }
        }
        puts $channel $line
    }
}
puts $channel ""
puts $channel "end macros [llength $macro_names]"

# ---------------------------------------------------------------- spare flops
# Each spare flop against the flops of its own clock within the radius,
# centre to centre. A spare flop of no clock is listed with none.
puts $channel ""
puts $channel "section spares"
set spare_names {}
dict for {name clock} $flop_clock {
    if {[string match spare_* $name]} {
        lappend spare_names $name
    }
}
foreach spare [lsort $spare_names] {
    set clock [dict get $flop_clock $spare]
    if {$clock eq "-"} {
        puts $channel [format "spare    %-24s clock %-8s arrival %7s  near %4d  mean %7s  difference %7s" \
            $spare - - 0 - -]
        continue
    }
    lassign [dict get $flop_place $spare] spare_x spare_y
    set near {}
    dict for {name place} $flop_place {
        if {[string match spare_* $name] || [dict get $flop_clock $name] ne $clock} {
            continue
        }
        lassign $place x y
        if {hypot($x - $spare_x, $y - $spare_y) <= $near_radius} {
            lappend near [dict get $flop_arrival $name]
        }
    }
    set arrival [dict get $flop_arrival $spare]
    lassign [statistics $near] count minimum mean maximum
    set difference [expr {$count > 0 ? $arrival - $mean : "-"}]
    puts $channel [format "spare    %-24s clock %-8s arrival %7.3f  near %4d  mean %7s  difference %7s" \
        $spare $clock $arrival $count [number $mean] [number $difference]]
}
puts $channel ""
puts $channel "end spares [llength $spare_names]"

puts $channel ""
puts $channel "CLOCK ARRIVALS COMPLETE"
close $channel
puts "CLOCK $stage $corner: [llength $macro_names] macros, [llength $spare_names] spare flops, $report_file"
