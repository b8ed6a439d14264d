# ============================================================================
# eco.tcl : repair on extracted wires for the last violations
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $script_dir/corners.tcl

load_corners 6_final
set_routing_layers -signal $signal_layers -clock $clock_layers

set report_dir $flow_dir/reports
file mkdir $report_dir

# The timing here reads extracted wires, which lie within about 50 ps of
# sign-off, so both margins cover that much and the hold margin is half
# that of the earlier stages.
set setup_margin 0.050
set hold_margin  0.050

# ---------------------------------------------------------------- before
read_spef $flow_dir/6_final_rc.spef
foreach corner {slow fast} {
    puts [format "ECO before %-4s setup_wns %.3f tns %.3f hold_wns %.3f tns %.3f" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
report_checks -path_delay max -group_path_count 10 -digits 3 > $report_dir/eco_before_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $report_dir/eco_before_hold.rpt

# ---------------------------------------------------------------- repair
# Fillers leave no room for new cells, so they come out first and go back
# in before the detailed route. Repairs run inside an incremental global
# route, so only the nets that they touch are routed again.
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# ---------------------------------------------------------------- last hold misses
# An end that still misses hold gets one delay cell in front of its pin,
# placed next to it.
set misses {}
set macro_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13*"] -filter "direction == input"]
foreach pin [concat [all_registers -data_pins] $macro_inputs] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < 0.0} {
        lappend misses $pin
    }
}
puts "ECO hold ends still missing: [llength $misses]"

set count 0
foreach pin $misses {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin \
        -buffer_name eco_hold_$count -net_name eco_hold_net_$count
    incr count
}
detailed_placement
global_route -end_incremental

# ---------------------------------------------------------------- antennas
repair_antennas $diode_cell -ratio_margin 10

# ---------------------------------------------------------------- fill cells
source $script_dir/fill.tcl

# ---------------------------------------------------------------- detailed route
detailed_route {*}$detail_route_limits -output_drc $report_dir/eco_drc.rpt -verbose 1
check_antennas -report_file $report_dir/eco_antenna.rpt
save_stage 7_eco
