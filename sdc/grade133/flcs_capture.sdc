# ============================================================================
# flcs_capture.sdc : speed grade 133 MHz, scan capture mode constraints
# ============================================================================

# The speed grade runs clk_core at 7.5 ns (133 MHz) in the functional, BIST
# and capture modes; the front end, SPI and tester timing are the release's.
# Every crossing and rst_n bound is 7.0 ns, under the core period. Clocks
# are propagated after the clock tree, with no latency here: the macros'
# early clock is built in the tree (plan document, section 9.3).

# ---------------------------------------------------------------- clocks

create_clock -name clk_core -period 7.500 [get_ports clk_core]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ---------------------------------------------------------------- mode pins

# Test mode: both clock muxes (u_core/u_clkrst/u_fe_clkmux/u_cell and
# u_core/u_clkrst/u_spi_clkmux/u_cell) put the fe_clk and spi_sck domains on
# clk_core, and every flop takes rst_n directly. Every path of those domains
# and every crossing is then a single-cycle path of 7.5 ns, and the SPI's
# falling-edge flops give half-period paths of 3.75 ns.
set_case_analysis 1 [get_ports test_mode]

# Every flop takes its functional data for the capture pulse.
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------- board

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 5.0 [all_outputs]

# The SPI's request and write-data gates take test_mode as their test
# enable, so in this mode they pass every edge whatever their enables do.
# The enables' half-period paths from the falling-edge bit counter are
# therefore false here; they stay timed in the functional and BIST modes.
set spi_gate_enables {}
foreach gate {u_core/u_spi/u_request_icg/u_cell u_core/u_spi/u_wdata_icg/u_cell} {
    set flat [string map {/ .} $gate]
    lappend spi_gate_enables {*}[get_pins -quiet [list $gate/GATE $flat/GATE]]
}
set_false_path -to $spi_gate_enables

# ---------------------------------------------------------------- tester inputs

# 5% and a quarter of the 7.5 ns period. The tester forces the inputs one
# tester cycle ahead of the launch edge and holds them through the capture
# cycle.
set tester_inputs [get_ports {scan_in[*] fe_sync fe_valid[*] fe_mt0[*] fe_mt1[*] spi_csn spi_mosi}]
set_input_delay -clock clk_core -min 0.375 $tester_inputs
set_input_delay -clock clk_core -max 1.875 $tester_inputs

# ---------------------------------------------------------------- tester outputs

# The tester strobes the outputs 10 ns before the end of its 40 ns cycle,
# and masks them between the launch and capture pulses.
set tester_outputs [get_ports {scan_out[*] spi_miso irq status[*]}]
set_output_delay -clock clk_core -min  0.0 $tester_outputs
set_output_delay -clock clk_core -max 10.0 $tester_outputs

# The launch pulse opens the tester cycle, the capture pulse follows
# 7.5 ns later and the strobe lies at 30 ns, so the strobe is 22.5 ns
# after the capture edge. Three periods less the 10 ns output delay leave
# 12.5 ns, which is conservative against it. Hold stays on the launching
# edge, while the next pulse comes 10 ns after the strobe.
set_multicycle_path 3 -setup -from [get_clocks clk_core] -to $tester_outputs
set_multicycle_path 2 -hold  -from [get_clocks clk_core] -to $tester_outputs

# ---------------------------------------------------------------- reset

# rst_n drives the flops' resets directly in test mode. The tester releases
# it before the first shift, so only its reach is bounded, at the grade's
# 7.0 ns; its tree is buffered for that bound.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
