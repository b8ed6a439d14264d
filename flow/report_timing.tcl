# ============================================================================
# report_timing.tcl : placed timing, design rules and utilization
# ============================================================================

if {[[ord::get_db] getChip] eq "NULL"} {
    source [file join [file dirname [info script]] settings.tcl]
    load_stage 3_place
    estimate_parasitics -placement
}

set report_dir $flow_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- setup and hold
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 > $report_dir/setup.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack \
    -format end -digits 3 > $report_dir/endpoints.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $report_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/drv.rpt

# ---------------------------------------------------------------- utilization
# Standard cells and macros over the core, keep-out included.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set summary [join [list \
    [format "core_um        %.2f x %.2f" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]] \
    [format "cell_area_um2  %.0f" $cell_area] \
    [format "macro_area_um2 %.0f" $macro_area] \
    [format "utilization    %.2f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] \
    [format "setup_wns_ns   %.3f" [sta::worst_slack -max]] \
    [format "setup_tns_ns   %.3f" [sta::total_negative_slack -max]] \
    [format "hold_wns_ns    %.3f" [sta::worst_slack -min]]] "\n"]
set channel [open $report_dir/summary.rpt w]
puts $channel $summary
close $channel
puts $summary
