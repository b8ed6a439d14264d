# ============================================================================
# final.tcl : routed checks, parasitics, timing and hand-off views
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $script_dir/corners.tcl

set source_stage [expr {[info exists ::env(FINAL_SOURCE)] ? $::env(FINAL_SOURCE) : "5_route"}]
set final_stage  [expr {[info exists ::env(FINAL_STAGE)] ? $::env(FINAL_STAGE) : "6_final"}]

load_corners $source_stage
set_routing_layers -signal $signal_layers -clock $clock_layers

set report_dir $flow_dir/reports
file mkdir $report_dir

# ---------------------------------------------------------------- layout checks
check_placement -verbose
set wiring_faults [check_wiring]
set antenna_faults [check_antennas -report_file $report_dir/${final_stage}_antenna.rpt]
detailed_route -check_only -output_drc $report_dir/${final_stage}_drc.rpt
set drc_channel [open $report_dir/${final_stage}_drc.rpt]
set route_faults [regexp -all -line {^violation type} [read $drc_channel]]
close $drc_channel

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage $final_stage
write_verilog -remove_cells $fill_cells $flow_dir/$final_stage.v
write_sdc $flow_dir/$final_stage.sdc

# ---------------------------------------------------------------- parasitics
# A layout with opens or shorts is still extracted, so that its timing can
# be read, and the summary carries the fault counts.
set extract_options [list -ext_model_file $rc_rules]
if {$wiring_faults > 0 || $route_faults > 0} {
    lappend extract_options -allow_connection_faults
}
extract_parasitics {*}$extract_options
write_spef $flow_dir/$final_stage.spef
read_spef $flow_dir/$final_stage.spef

# ---------------------------------------------------------------- timing
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 \
    > $report_dir/${final_stage}_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $report_dir/${final_stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${final_stage}_drv.rpt
foreach corner {slow fast} {
    report_clock_latency -corner $corner -digits 3 > $report_dir/${final_stage}_latency_$corner.rpt
    report_clock_skew -corner $corner -digits 3 > $report_dir/${final_stage}_skew_$corner.rpt
}
report_port_registers $report_dir/${final_stage}_port_registers.rpt

# ---------------------------------------------------------------- summary
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore] && ![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set lines {}
foreach corner {slow fast} {
    lappend lines [format "%-4s setup_wns_ns   %.3f" $corner [sta::worst_slack -max -corner $corner]]
    lappend lines [format "%-4s setup_tns_ns   %.3f" $corner [sta::total_negative_slack -max -corner $corner]]
    lappend lines [format "%-4s hold_wns_ns    %.3f" $corner [sta::worst_slack -min -corner $corner]]
    lappend lines [format "%-4s hold_tns_ns    %.3f" $corner [sta::total_negative_slack -min -corner $corner]]
}
lappend lines [format "cell_area_um2       %.0f" $cell_area]
lappend lines [format "utilization_pct     %.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
lappend lines [format "route_drc           %d" $route_faults]
lappend lines [format "wiring_faults       %d" $wiring_faults]
lappend lines [format "antenna_violations  %d" $antenna_faults]

set channel [open $report_dir/${final_stage}_summary.rpt w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
