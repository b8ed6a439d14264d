# ============================================================================
# clock_advance.tcl : early clock edge at the SRAM macros
# ============================================================================

# Sourced by the clock tree stage once the tree is built, before any repair.
# The macros' read paths take more than the 7.5 ns period with the edge at a
# macro and its registers together, while their inputs have setup time to
# spare, so each macro's clock gate is fed from higher up its branch of the
# tree until the macro sees the edge about 0.8 ns before its registers, at
# least 0.75 ns. Where the first tap that gives that much gives over
# 0.95 ns, buffers in front of the gate take the excess back.

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set advance_target  0.80
set advance_low     0.75
set advance_high    0.95
set trim_cell       sg13g2_buf_1
set trim_most       4
set clock_fanout    8
set advance_report  [open $report_dir/clock_advance.rpt w]

proc say {text} {
    global advance_report
    puts $text
    puts $advance_report $text
}

proc net_driver {net} {
    return [get_pins -quiet -of_objects $net -filter "direction == output"]
}

proc net_loads {net} {
    return [get_pins -quiet -of_objects $net -filter "direction == input"]
}

proc is_buffer {inst} {
    return [string match sg13g2_buf_* [get_property [get_lib_cells -of_objects $inst] name]]
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / max([llength $pins], 1)}]
}

proc max_arrival {pins} {
    set worst -1e9
    foreach pin $pins {
        set worst [expr {max($worst, [get_property $pin arrival_max_rise])}]
    }
    return $worst
}

# ---------------------------------------------------------------- macros
set macro_gates [get_cells -hierarchical *u_macro_gate.u_cell]
if {[llength $macro_gates] != 9} {
    error "clock advance: [llength $macro_gates] macro clock gates found, 9 expected"
}

say [format "%-28s %6s %6s %5s %8s %8s %8s %6s %s" macro buffers levels trims registers before after fanout tap]

foreach gate $macro_gates {
    set gate_name [get_full_name $gate]
    set wrapper   [string range $gate_name 0 end-[string length ".u_macro_gate.u_cell"]]
    set macro     [get_cells $wrapper.u_macro]
    set clock_pins [get_pins -of_objects $macro -filter "is_clock == 1"]

    # Registers that capture the read data
    set registers {}
    foreach inst [get_fanout -from [get_pins -of_objects $macro -filter "direction == output"] \
                      -endpoints_only -only_cells] {
        if {[get_full_name $inst] eq ""} {
            continue
        }
        lappend registers {*}[get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"]
    }
    if {[llength $registers] == 0} {
        error "clock advance: no register captures the read data of $wrapper"
    }
    set reference [mean_arrival $registers]
    set before [expr {$reference - [max_arrival $clock_pins]}]

    # One buffer after the gate drives the macro's clock pins, because the
    # gate alone gives them up to 1.8 ns of slew. The tree builder's other
    # buffers there only balanced the macro with its registers.
    set gate_out [get_nets -of_objects [get_pins $gate_name/GCLK]]
    set drive_net $gate_out
    set first [lindex [net_loads $gate_out] 0]
    if {[llength [net_loads $gate_out]] == 1 && [is_buffer [get_cells -of_objects $first]]} {
        set drive_net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $first] \
            -filter "direction == output"]]
    }
    set removed 0
    set pending [net_loads $drive_net]
    set buffers {}
    while {[llength $pending] > 0} {
        set pin [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set inst [get_cells -of_objects $pin]
        if {[is_buffer $inst]} {
            lappend buffers $inst
            set out [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
            lappend pending {*}[net_loads $out]
        }
    }
    foreach pin $clock_pins {
        set net [get_nets -of_objects $pin]
        if {[get_full_name $net] ne [get_full_name $drive_net]} {
            disconnect_pin $net $pin
            connect_pin $drive_net $pin
        }
    }
    foreach inst $buffers {
        set out [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
        delete_instance $inst
        delete_net $out
        incr removed
    }

    # Walk up the branch one buffer at a time, never past a clock gate, and
    # keep the lowest tap that gives the advance.
    set gate_clock [get_pins $gate_name/CLK]
    set start_net  [get_nets -of_objects $gate_clock]
    set current    $start_net
    set levels     0
    set best_net   $start_net
    set best_level 0
    set best_advance [expr {[mean_arrival $registers] - [max_arrival $clock_pins]}]
    set candidate  $start_net
    for {set level 1} {$level <= 12} {incr level} {
        set driver [net_driver $candidate]
        if {$driver eq ""} {
            break
        }
        set inst [get_cells -of_objects $driver]
        if {![is_buffer $inst] || [string match clk_core_root* [get_full_name $inst]]} {
            break
        }
        set candidate [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == input"]]
        if {[llength [net_loads $candidate]] + 1 > $clock_fanout} {
            continue
        }
        disconnect_pin $current $gate_clock
        connect_pin $candidate $gate_clock
        set current $candidate
        set advance [expr {[mean_arrival $registers] - [max_arrival $clock_pins]}]
        if {$advance > $best_advance} {
            set best_net $candidate
            set best_level $level
            set best_advance $advance
        }
        if {$advance >= $advance_low} {
            break
        }
    }
    if {[get_full_name $current] ne [get_full_name $best_net]} {
        disconnect_pin $current $gate_clock
        connect_pin $best_net $gate_clock
    }

    # A tap that gives more than the band's top takes buffers in front of the
    # gate, one at a time, down to the band, since the branch offers no tap
    # between it and the one below, which gives too little.
    set trims 0
    set gate_location [[[ord::get_db_block] findInst $gate_name] getLocation]
    while {$best_advance > $advance_high && $trims < $trim_most} {
        set trim [insert_buffer -buffer_cell $trim_cell -load_pins [list $gate_clock] \
            -location [list [expr {[lindex $gate_location 0] / $dbu}] [expr {[lindex $gate_location 1] / $dbu}]] \
            -buffer_name clk_advance_trim -net_name clk_advance_trim]
        set_dont_touch $trim
        estimate_parasitics -placement
        incr trims
        set advance [expr {[mean_arrival $registers] - [max_arrival $clock_pins]}]
        set best_advance $advance
    }

    # Buffers left driving nothing go, up to the first that still has loads.
    set net $start_net
    while {[get_full_name $net] ne [get_full_name $best_net] && [llength [net_loads $net]] == 0} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            break
        }
        set inst [get_cells -of_objects $driver]
        if {![is_buffer $inst]} {
            break
        }
        set upper [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == input"]]
        delete_instance $inst
        delete_net $net
        incr removed
        set net $upper
    }

    say [format "%-28s %6d %6d %5d %8.3f %8.3f %8.3f %6d %s" [string map {u_core. ""} $wrapper] $removed $best_level \
        $trims $reference $before $best_advance [llength [net_loads $best_net]] [get_full_name $best_net]]
    if {$best_advance < $advance_low} {
        say "CLOCK ADVANCE SHORT $wrapper [format %.3f $best_advance] ns"
    }
}

close $advance_report
