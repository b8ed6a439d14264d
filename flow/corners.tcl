# ============================================================================
# corners.tcl : slow and fast views for the stages after placement
# ============================================================================

set fast_libs [list \
    $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit_ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach macro $sram_macros {
    lappend fast_libs $kit_ref/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}

set rc_rules    $platform/IHP_rcx_patterns.rules
set dont_use    {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_antennanp}
set diode_cell  sg13g2_antennanp
set fill_cells  {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ---------------------------------------------------------------- overflow
# ROUTE_OVERFLOW=accept routes over global-route overflow and a missed
# clock, for a diagnostic layout only. Its detailed routes may not close,
# so each one stops after 40 minutes with what it has.
set accept_overflow [expr {[info exists ::env(ROUTE_OVERFLOW)] && $::env(ROUTE_OVERFLOW) eq "accept"}]
if {$accept_overflow} {
    set detail_route_limits {-droute_end_iter 64 -droute_time_limit 2400}
} else {
    set detail_route_limits {-droute_end_iter 64}
}

# ---------------------------------------------------------------- loading
# Hold is repaired at both corners, so every stage from the clock tree on
# reads the slow and the fast views. Behind a built tree the SDC is read
# with ::clock_tree_built set, for budgets that follow the tree.
proc load_corners {stage} {
    global flow_dir platform slow_libs fast_libs rc_rules dont_use
    define_corners slow fast
    foreach lib $slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $fast_libs {
        read_liberty -corner fast $lib
    }
    read_db $flow_dir/$stage.odb
    if {$stage ne "3_place"} {
        set ::clock_tree_built 1
    }
    read_sdc $::env(SDC_FUNC)
    if {$stage ne "3_place"} {
        set_propagated_clock [all_clocks]
    }
    source $platform/setRC.tcl
    set_extraction_rules_file $rc_rules
    set_dont_use $dont_use
}

# ---------------------------------------------------------------- port registers
# Clock latency (late) at every register that a timed port reaches
# directly, against the mean over all registers of its clock. The window
# is 2% of the period or 300 ps, whichever is larger.
set timed_ports {fe_sync fe_valid* fe_mt* spi_csn spi_mosi spi_miso irq status*}

# A register behind a clock inverter takes the falling source edge, so
# its rising arrival carries half a period, which is taken off.
proc register_latency {pin period} {
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {$fall < $rise} {
        return [expr {$rise - 0.5 * $period}]
    }
    return $rise
}

proc report_port_registers {file_name} {
    global timed_ports
    set channel [open $file_name w]
    puts $channel [format "%-10s %-40s %9s %9s %9s %s" clock register latency mean offset window]
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        set period [get_property $clock period]
        set window [expr {max(0.02 * $period, 0.300)}]
        # the test clock muxes join every domain to clk_core structurally
        set clock_pins {}
        set sum 0.0
        foreach pin [all_registers -clock $clock_name -clock_pins] {
            if {$clock_name ni [get_name [get_property $pin clocks]]} {
                continue
            }
            lappend clock_pins $pin
            set sum [expr {$sum + [register_latency $pin $period]}]
        }
        if {[llength $clock_pins] == 0} {
            continue
        }
        set mean [expr {$sum / [llength $clock_pins]}]
        foreach port [get_ports $timed_ports] {
            if {[get_property $port direction] eq "input"} {
                set insts [get_fanout -from $port -endpoints_only -only_cells]
            } else {
                set insts [get_fanin -to $port -startpoints_only -only_cells]
            }
            foreach inst $insts {
                if {[get_full_name $inst] eq ""} {
                    continue
                }
                foreach pin [get_pins -of_objects $inst -filter "is_register_clock == 1"] {
                    if {[lsearch -exact $clock_pins $pin] < 0} {
                        continue
                    }
                    set arrival [register_latency $pin $period]
                    set offset [expr {$arrival - $mean}]
                    set flag [expr {abs($offset) > $window ? "OUTSIDE" : ""}]
                    puts $channel [format "%-10s %-40s %9.3f %9.3f %9.3f %5.3f %s" $clock_name \
                        [get_full_name $inst] $arrival $mean $offset $window $flag]
                }
            }
        }
    }
    close $channel
}
