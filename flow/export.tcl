# ============================================================================
# export.tcl : sign-off database from the last routed DEF
# ============================================================================

# The stages write databases that only the router reads, so sign-off
# gets a database rebuilt from the DEF with the kit's views.
source [file join [file dirname [info script]] settings.tcl]

set stage $::env(EXPORT_STAGE)

read_views
read_def $flow_dir/$stage.def
write_db $flow_dir/final.odb
file copy -force $flow_dir/$stage.def $flow_dir/final.def
