# ============================================================================
# cts.tcl : clock trees, unit gates at the root, timing repair
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $script_dir/corners.tcl

load_corners 3_place
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set report_dir $flow_dir/reports
file mkdir $report_dir

# ---------------------------------------------------------------- clock root
# The root buffer of clk_core stands at the core's centre and drives the
# whole core clock, so every branch starts from the middle of the die.
set root_x [expr {0.5 * ([$core xMin] + [$core xMax]) / $dbu}]
set root_y [expr {0.5 * ([$core yMin] + [$core yMax]) / $dbu}]

set clock_pad [get_cells -of_objects [get_nets -of_objects [get_ports clk_core]]]
set core_clock_net [get_nets -of_objects [get_pins -of_objects $clock_pad -filter "direction == output"]]
set root_buffer [insert_buffer -buffer_cell sg13g2_buf_16 -net [get_name $core_clock_net] \
    -location [list $root_x $root_y] -buffer_name clk_core_root -net_name clk_core_root]
set root_net [get_nets -of_objects [get_pins -of_objects $root_buffer -filter "direction == output"]]

# ---------------------------------------------------------------- unit gates
# The unit clock gates are the gate cells on the root net. They sit in a
# ring around the root, so their gating checks see the root's short
# latency. Gates behind them stay with their registers.
set unit_gates {}
foreach pin [get_pins -of_objects $root_net -filter "direction == input"] {
    set inst [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $inst] name] eq "sg13g2_slgcp_1"} {
        lappend unit_gates $inst
    }
}
puts "CTS unit clock gates on the root: [llength $unit_gates]"

set gate_radius 15.0
set count [llength $unit_gates]
for {set k 0} {$k < $count} {incr k} {
    set angle [expr {6.2832 * $k / max($count, 1)}]
    set x [expr {round(($root_x + $gate_radius * cos($angle)) * $dbu)}]
    set y [expr {round(($root_y + $gate_radius * sin($angle)) * $dbu)}]
    set odb_inst [$block findInst [get_full_name [lindex $unit_gates $k]]]
    $odb_inst setLocation $x $y
}
# The tree builder starts the trunk of the root net beside any clock mux
# that the net drives, so a mux that placement drew towards its own pad
# takes the trunk's top across the die. Cells named in CTS_ROOT_CELLS stand
# just west of the ring, beside the root.
set root_cells {}
if {[info exists ::env(CTS_ROOT_CELLS)]} {
    foreach name $::env(CTS_ROOT_CELLS) {
        set x [expr {round(($root_x - 2.0 * $gate_radius) * $dbu)}]
        set y [expr {round($root_y * $dbu)}]
        [$block findInst $name] setLocation $x $y
        lappend root_cells [get_cells $name]
    }
}
detailed_placement

# The tree builder would move each gate to the middle of its registers,
# so the gates, the cells beside the root and the root buffer are locked
# where they stand.
foreach gate [concat $unit_gates $root_cells [list $root_buffer]] {
    [$block findInst [get_full_name $gate]] setPlacementStatus LOCKED
}
set_dont_touch $root_buffer

# ---------------------------------------------------------------- trees
# The kit's fanout limit of 8 binds the clock nets too, so leaf clusters
# hold 8 sinks at most.
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_max_skew 0.150

clock_tree_synthesis \
    -sink_clustering_size 8 \
    -buf_list $cts_buffers \
    -root_buf sg13g2_buf_16 \
    -max_skew $cts_max_skew

# A derived part may reshape the built tree before any repair: CTS_HOOK
# names its script.
if {[info exists ::env(CTS_HOOK)] && $::env(CTS_HOOK) ne ""} {
    source $::env(CTS_HOOK)
}

# The constraints are read again with ::clock_tree_built set, so that
# budgets that follow the tree see it before any repair.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

foreach corner {slow fast} {
    report_clock_latency -corner $corner -digits 3 > $report_dir/cts_latency_$corner.rpt
    report_clock_skew -corner $corner -digits 3 > $report_dir/cts_skew_$corner.rpt
}

# ---------------------------------------------------------------- repair
# A hold margin of 0.1 ns covers the SRAM inputs, whose hold times at the
# slow corner exceed a flop's clock-to-output.
set hold_margin 0.100

estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- reports
estimate_parasitics -placement
report_port_registers $report_dir/cts_port_registers.rpt
report_checks -path_delay max -group_path_count 20 -digits 3 > $report_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $report_dir/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_drv.rpt

foreach corner {slow fast} {
    puts [format "CTS %-4s setup_wns %.3f tns %.3f hold_wns %.3f" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner]]
}

save_stage 4_cts
