# ============================================================================
# timing.tcl : routed timing of one mode and corner
# ============================================================================

# Each mode and corner is timed in a session of its own, on the parasitics
# extracted from the routed DEF, as sign-off times them. With several corners
# loaded, generated clocks would mix the corners' latencies.
source [file join [file dirname [info script]] settings.tcl]
source $script_dir/corners.tcl

set stage  $::env(TIMING_STAGE)
set mode   $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)

set report_dir $flow_dir/reports
file mkdir $report_dir
set prefix $report_dir/${stage}_${mode}_${corner}

# ---------------------------------------------------------------- views
if {$corner eq "slow"} {
    set corner_libs $slow_libs
} else {
    set corner_libs $fast_libs
}
foreach lib $corner_libs {
    read_liberty $lib
}
read_db $flow_dir/$stage.odb

# ---------------------------------------------------------------- constraints
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "sdc"}]/flcs_$mode.sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- parasitics
read_spef $flow_dir/${stage}_rc.spef

# ---------------------------------------------------------------- reports
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 \
    > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > ${prefix}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_drv.rpt
report_clock_latency -digits 3 > ${prefix}_latency.rpt
report_clock_skew -digits 3 > ${prefix}_skew.rpt
report_port_registers ${prefix}_port_registers.rpt

# ---------------------------------------------------------------- macro clocks
# Each macro's clock and its read-data register's clock pass one gate each,
# and the tree must bring them in together, or the read path loses slack.
set channel [open ${prefix}_macro_clocks.rpt w]
puts $channel [format "%-36s %8s %8s %8s" wrapper macro reg_min reg_max]
foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13*"] {
    set macro_pin [get_pins [get_full_name $macro]/A_CLK]
    set wrapper [string range [get_full_name $macro] 0 end-[string length .u_macro]]
    set arrivals {}
    foreach pin [get_pins -quiet "$wrapper.rdata_reg*/CLK"] {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    if {[llength $arrivals] > 0} {
        puts $channel [format "%-36s %8.3f %8.3f %8.3f" $wrapper [get_property $macro_pin arrival_max_rise] \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
}
close $channel

set line [format "TIMING %-8s %-7s %-4s setup_wns %7.3f setup_tns %9.3f hold_wns %7.3f hold_tns %9.3f" \
    $stage $mode $corner \
    [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min]]
set channel [open ${prefix}_summary.rpt w]
puts $channel $line
close $channel
puts $line
