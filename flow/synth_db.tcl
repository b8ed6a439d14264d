# ============================================================================
# synth_db.tcl : reads the synthesized netlist into a layout database
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_views
read_verilog $::env(SYNTH_DIR)/$design_top.v
link_design $design_top

read_sdc $::env(SDC_FUNC)
check_setup -verbose

save_stage 1_synth
