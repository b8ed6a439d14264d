# ============================================================================
# write_sdf.tcl : delays of a layout database for gate simulation
# ============================================================================

foreach lib $::env(SDF_LIBERTY) {
    read_liberty $lib
}
read_db $::env(SDF_DB)
read_sdc $::env(SDF_SDC)

# ---------------------------------------------------------------- parasitics
if {$::env(SDF_SPEF) ne ""} {
    read_spef $::env(SDF_SPEF)
} else {
    source $::env(SDF_RC)
    estimate_parasitics -placement
}

# ---------------------------------------------------------------- clocks
# Before the clock tree is built a clock gate drives thousands of flops,
# at up to 27 ns, and that delay would swallow the 4.2 ns capture pulses.
# The clock network from the pin to the register clock pins is then taken
# as ideal, as the placed stage's own timing takes it, with the 150 ps
# clock-pin slew that the tree must meet.
if {$::env(SDF_CLOCK) eq "ideal"} {
    set clock_port [get_ports clk_core]
    set network [dict create]
    set network_pins {}
    foreach object [get_fanout -from $clock_port -trace_arcs all] {
        set name [get_full_name $object]
        dict set network $name 1
        if {$name ne [get_full_name $clock_port]} {
            lappend network_pins $object
        }
    }

    # wires from the pin and from every driver in the network
    set drivers [list $clock_port]
    foreach pin $network_pins {
        if {[get_property $pin direction] eq "output"} {
            lappend drivers $pin
        }
    }
    foreach driver $drivers {
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
            if {[dict exists $network [get_full_name $load]]} {
                set_assigned_delay -net -from $driver -to $load 0.0
            }
        }
    }

    # arcs through pads, buffers, clock gates and clock multiplexers
    set_assigned_transition 0.15 $network_pins
    foreach driver [lrange $drivers 1 end] {
        foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
            if {[dict exists $network [get_full_name $input]]} {
                set_assigned_delay -cell -from $input -to $driver 0.0
            }
        }
    }
} else {
    set_propagated_clock [all_clocks]
}

write_sdf -divider . {*}$::env(SDF_OPTIONS) $::env(SDF_OUT)
