# ============================================================================
# power.tcl : cell power of one bench window from its activity
# ============================================================================

# ---------------------------------------------------------------- views
foreach lib $::env(POWER_LIBERTY) {
    read_liberty $lib
}
read_db $::env(POWER_DB)
read_sdc $::env(POWER_SDC)

# ---------------------------------------------------------------- parasitics
# Without an extracted SPEF the placement estimate stands in, and the
# figures are marked as estimates by the summary.
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    puts "POWER parasitics extracted $::env(POWER_SPEF)"
} else {
    source $::env(POWER_RC)
    estimate_parasitics -placement
    puts "POWER parasitics estimated from placement"
}

# ---------------------------------------------------------------- activity
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation

# ---------------------------------------------------------------- power
report_power -digits 5
report_power -instances [get_cells -hierarchical *u_macro] -digits 6
