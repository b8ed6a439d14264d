# ============================================================================
# paths.tcl : worst paths through the cells of an ECO
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]
source $script_dir/corners.tcl

set mode   $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set report $flow_dir/reports/$::env(PATH_REPORT)_${mode}_${corner}.rpt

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
read_sdc [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "sdc"}]/flcs_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $flow_dir/7_final_rc.spef

# The patch's cells are found by name: those that its generator added, or
# the spares that carry it.
set patch_pins [get_pins -of_objects [get_cells [split $::env(PATH_CELLS) ","]] -filter "direction == output"]
if {[llength $patch_pins] == 0} {
    error "no cell of the patch in the database"
}
report_checks -through $patch_pins -path_delay max -digits 3 > $report
report_checks -through $patch_pins -path_delay min -digits 3 >> $report
