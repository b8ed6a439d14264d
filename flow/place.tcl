# ============================================================================
# place.tcl : timing-driven global and detailed placement
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

load_stage 2_floorplan
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_antennanp}

# ---------------------------------------------------------------- global
global_placement -timing_driven -density $place_density -random_seed $place_seed \
    -pad_left 1 -pad_right 1
save_stage 3_1_gplace

# ---------------------------------------------------------------- scan chains
source $script_dir/scan_stitch.tcl

# ---------------------------------------------------------------- repair
estimate_parasitics -placement
repair_design
save_stage 3_2_resize

# ---------------------------------------------------------------- detailed
set_placement_padding -global -left 1 -right 1
detailed_placement

# ---------------------------------------------------------------- setup repair
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
optimize_mirroring
check_placement -verbose

# ---------------------------------------------------------------- reports
estimate_parasitics -placement
check_setup -verbose
source $script_dir/report_timing.tcl

save_stage 3_place
write_verilog $flow_dir/3_place.v
