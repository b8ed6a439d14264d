# ============================================================================
# eco_test.tcl : repair in a scan mode on the routed database
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $script_dir/corners.tcl

# The make target names the mode and reads its constraints through
# SDC_FUNC. Capture runs the functional paths at 120 MHz with every domain
# on clk_core and rst_n wired to the flops' resets. Shift adds the scan
# paths at 40 ns.
set mode         $::env(ECO_MODE)
set source_stage $::env(ECO_SOURCE)
set eco_stage    $::env(ECO_STAGE)

load_corners $source_stage
set_routing_layers -signal $signal_layers -clock $clock_layers

set report_dir $flow_dir/reports
file mkdir $report_dir

# The reach of rst_n to the reset pins is a chain of about 35 buffers
# across the die, on which sign-off's parasitics read 2.4% (0.18 ns) more
# delay than those extracted here, so setup keeps a wider margin.
set setup_margin 0.250
set hold_margin  0.050

# ---------------------------------------------------------------- before
read_spef $flow_dir/${source_stage}_rc.spef
foreach corner {slow fast} {
    puts [format "ECO %s before %-4s setup_wns %.3f tns %.3f hold_wns %.3f tns %.3f" $mode $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
report_checks -path_delay max -group_path_count 20 -digits 3 > $report_dir/eco_${mode}_before_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $report_dir/eco_${mode}_before_hold.rpt

remove_fillers
global_route -start_incremental

# ---------------------------------------------------------------- test input delay
# The tester's MOSI reaches the SPI registers about 3 ns before their clock
# does in this mode. Its hold delay goes on the test input of the MOSI
# test mux alone, one delay cell at a time, because the functional input
# has no setup slack to give.
set mosi_test_pin [get_pins u_core.u_spi.u_mosi_test_mux/A1]
set count 0
while {[get_property $mosi_test_pin slack_min] < $hold_margin && $count < 16} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $mosi_test_pin \
        -buffer_name mosi_${mode}_delay_$count -net_name mosi_${mode}_delay_net_$count
    incr count
}
puts [format "ECO %s MOSI test delay cells %d, hold slack %.3f" $mode $count \
    [get_property $mosi_test_pin slack_min]]

# ---------------------------------------------------------------- repair
# Setup repair shortens the half-period path from the falling-edge SPI bit
# counter to the write clock gate and the reach of rst_n to the reset pins.
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# ---------------------------------------------------------------- antennas
repair_antennas $diode_cell -ratio_margin 10

# ---------------------------------------------------------------- fill cells
source $script_dir/fill.tcl

# ---------------------------------------------------------------- detailed route
detailed_route {*}$detail_route_limits -output_drc $report_dir/eco_${mode}_drc.rpt -verbose 1
check_antennas -report_file $report_dir/eco_${mode}_antenna.rpt
save_stage $eco_stage
