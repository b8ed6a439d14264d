# ============================================================================
# synth.tcl : gatesyn synthesis of flcs_chip at the slow corner
# ============================================================================
# Inputs come from the environment, set by tools/tools.mk.

set out      $::env(SYNTH_DIR)
set top      $::env(DESIGN_TOP)
set lib_dir  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# ---------------------------------------------------------------- libraries
# Standard cells first, since the first Liberty file sets the units.
read_liberty $lib_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $lib_dir/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $::env(SRAM_MACROS) {
    read_liberty $lib_dir/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $lib_dir/sg13g2_stdcell/lef/sg13g2_tech.lef

# Pads only where the RTL places them, scan flops only by the scan swap,
# clock gates only as instantiated.
set_dont_use {sg13g2_IOPad* sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_dlygate*}

# set_clock_gating stays off. Every asynchronous reset passes a test-mode
# bypass mux from rst_n, which the constraints bound only by a max-delay
# exception, so gatesyn takes each reset as untimed and keeps the mux of
# every enable behind it (SEQ-011 reports 0 gates). Gates that it did infer
# would have SCE tied low, out of reach of scan_en.

# ---------------------------------------------------------------- design
set rtl_options [list -top $top -language 1800-2017]
foreach dir $::env(DESIGN_INCLUDES) {
    lappend rtl_options -include $dir
}
foreach define $::env(DESIGN_DEFINES) {
    lappend rtl_options -define $define
}
foreach param $::env(DESIGN_PARAMETERS) {
    lappend rtl_options -parameter $param
}
read_rtl {*}$rtl_options {*}$::env(DESIGN_FILES)

# Registers pair by name with the RTL, for the sign-off structure check.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $::env(THREADS)

# A count run keeps the named modules whole, to report cells by unit.
if {[info exists ::env(SYNTH_KEEP)] && $::env(SYNTH_KEEP) ne ""} {
    set_keep_hierarchy -in_place {*}$::env(SYNTH_KEEP)
}

link_design $top
read_sdc -read_dir /opt/signoff $::env(DESIGN_SDC)

# ---------------------------------------------------------------- build
file mkdir $out/stages
synthesize -stages $out/stages
write_netlist $out/$top.v

# ---------------------------------------------------------------- reports
report_results          > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/timing.rpt
file mkdir $out/ref
write_reference -findings $out/ref.findings $out/ref/$top.ref.v
