# ============================================================================
# paths.tcl : worst paths through the cells that ECO 1 added
# ============================================================================

source [file join [file dirname [info script]] .. .. flow settings.tcl]
source $script_dir/corners.tcl

set mode   $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set report $flow_dir/reports/eco1_paths_${mode}_${corner}.rpt

if {$corner eq "slow"} {
    set corner_libs $slow_libs
} else {
    set corner_libs $fast_libs
}
foreach lib $corner_libs {
    read_liberty $lib
}
read_db $flow_dir/7_final.odb

set ::clock_tree_built 1
read_sdc sdc/flcs_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $flow_dir/7_final_rc.spef

# The patch's cells are named by its generator, so they are found by name.
set patch_pins [get_pins -of_objects [get_cells eco1_cell_*] -filter "direction == output"]
if {[llength $patch_pins] == 0} {
    error "no cell of the patch in the database"
}
report_checks -through $patch_pins -path_delay max -digits 3 > $report
report_checks -through $patch_pins -path_delay min -digits 3 >> $report
