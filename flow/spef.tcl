# ============================================================================
# spef.tcl : parasitics of a routed stage for the ECO
# ============================================================================

# The ECO repairs on the parasitics that sign-off extracts, from the routed
# DEF with the kit's views and the platform's extraction rules. The place
# and route databases' own extraction left the wire load off long nets
# (6 fF against 120 fF on a scan output), which hid the test-mode misses.
source [file join [file dirname [info script]] settings.tcl]
source $script_dir/corners.tcl

set stage $::env(SPEF_STAGE)

read_views
read_def $flow_dir/$stage.def
extract_parasitics -ext_model_file $rc_rules
write_spef $flow_dir/${stage}_rc.spef
