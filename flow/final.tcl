# ============================================================================
# final.tcl : routed checks, layout summary and hand-off views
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

save_stage $final_stage
write_verilog -remove_cells $fill_cells $flow_dir/$final_stage.v
write_sdc $flow_dir/$final_stage.sdc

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

# Timing is read afterwards, on parasitics extracted from the DEF, by
# one session per mode and corner.
set lines {}
lappend lines [format "cell_area_um2       %.0f" $cell_area]
lappend lines [format "utilization_pct     %.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
lappend lines [format "route_drc           %d" $route_faults]
lappend lines [format "wiring_faults       %d" $wiring_faults]
lappend lines [format "antenna_violations  %d" $antenna_faults]

set channel [open $report_dir/${final_stage}_summary.rpt w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
