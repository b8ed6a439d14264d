# ============================================================================
# power_trees.tcl : power of every clock tree cell in one window
# ============================================================================

foreach lib $::env(POWER_LIBERTY) {
    read_liberty $lib
}
read_db $::env(POWER_DB)
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

# Clock buffers of the tree builder, the root buffer and the clock gates.
set tree_cells [get_cells -quiet {clkbuf_* clkload* clk_core_root*}]
set tree_cells [concat $tree_cells [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]]
puts "TREES cells [llength $tree_cells]"
report_power -instances $tree_cells -digits 6
