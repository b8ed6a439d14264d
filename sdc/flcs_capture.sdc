# ============================================================================
# flcs_capture.sdc : scan capture mode constraints
# ============================================================================

# ---------------------------------------------------------------- clocks

create_clock -name clk_core -period 8.333 [get_ports clk_core]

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

# Every flop takes its functional data for the capture pulse.
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------- board

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 5.0 [all_outputs]

# ---------------------------------------------------------------- tester inputs

# A quarter of the 8.333 ns period each way. The tester forces the inputs
# one tester cycle ahead of the launch edge and holds them through the
# capture cycle.
set tester_inputs [get_ports {scan_in[*] fe_sync fe_valid[*] fe_mt0[*] fe_mt1[*] spi_csn spi_mosi}]
set_input_delay -clock clk_core -min 0.416 $tester_inputs
set_input_delay -clock clk_core -max 2.084 $tester_inputs

# ---------------------------------------------------------------- tester outputs

# The tester strobes the outputs 10 ns before the end of its 40 ns cycle,
# and masks them between the launch and capture pulses.
set tester_outputs [get_ports {scan_out[*] spi_miso irq status[*]}]
set_output_delay -clock clk_core -min  0.0 $tester_outputs
set_output_delay -clock clk_core -max 10.0 $tester_outputs

# The launch pulse opens the tester cycle, the capture pulse follows
# 8.333 ns later and the strobe lies at 30 ns, so the strobe is 21.7 ns
# after the capture edge. Three periods less the 10 ns output delay leave
# 15.0 ns, which is conservative against it. Hold stays on the launching
# edge, while the next pulse comes 10 ns after the strobe.
set_multicycle_path 3 -setup -from [get_clocks clk_core] -to $tester_outputs
set_multicycle_path 2 -hold  -from [get_clocks clk_core] -to $tester_outputs

# ---------------------------------------------------------------- reset

# rst_n drives the flops' resets directly in test mode. The tester releases
# it before the first shift, so only its reach is bounded.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
