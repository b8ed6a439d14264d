# ============================================================================
# flcs_shift.sdc : speed grade 133 MHz, scan shift mode constraints
# ============================================================================

# The speed grade runs clk_core at 7.5 ns (133 MHz) in the functional, BIST
# and capture modes; shift keeps the release's 40 ns tester cycle.
# Every crossing and rst_n bound is 7.0 ns, under the core period. Clocks
# are propagated after the clock tree, with no latency here: the macros'
# early clock is built in the tree (plan document, section 9.3).

# ---------------------------------------------------------------- clocks

create_clock -name clk_core -period 40.000 [get_ports clk_core]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ---------------------------------------------------------------- mode pins

# Test mode: both clock muxes (u_core/u_clkrst/u_fe_clkmux/u_cell and
# u_core/u_clkrst/u_spi_clkmux/u_cell) put the fe_clk and spi_sck domains on
# clk_core, and every flop takes rst_n directly.
set_case_analysis 1 [get_ports test_mode]

# Every flop takes its scan data, so the chains shift.
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------- board

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 5.0 [all_outputs]

# ---------------------------------------------------------------- tester

# A quarter of the 40 ns period each way, on every data port.
set tester_inputs [get_ports {scan_in[*] fe_sync fe_valid[*] fe_mt0[*] fe_mt1[*] spi_csn spi_mosi}]
set_input_delay -clock clk_core -min  2.0 $tester_inputs
set_input_delay -clock clk_core -max 10.0 $tester_inputs

set tester_outputs [get_ports {scan_out[*] spi_miso irq status[*]}]
set_output_delay -clock clk_core -min  0.0 $tester_outputs
set_output_delay -clock clk_core -max 10.0 $tester_outputs

# ---------------------------------------------------------------- reset

# rst_n drives the flops' resets directly in test mode. The tester holds it
# released while it shifts, so only its reach is bounded, at the grade's
# 7.0 ns; its tree is buffered for that bound.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
