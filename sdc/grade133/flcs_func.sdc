# ============================================================================
# flcs_func.sdc : speed grade 133 MHz, functional mode constraints
# ============================================================================

# The speed grade runs clk_core at 7.5 ns (133 MHz) in the functional, BIST
# and capture modes; the front end, SPI and tester timing are the release's.
# Every crossing and rst_n bound is 7.0 ns, under the core period. Clocks
# are propagated after the clock tree, with no latency here: the macros'
# early clock is built in the tree (plan document, section 9.3).

# ---------------------------------------------------------------- clocks

create_clock -name clk_core -period  7.500 [get_ports clk_core]
create_clock -name fe_clk   -period 20.000 [get_ports fe_clk]
create_clock -name spi_sck  -period 50.000 [get_ports spi_sck]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ---------------------------------------------------------------- mode pins

# Functional mode: the test clock muxes pass fe_clk and spi_sck, and the
# flops take their resets from the synchronizers.
set_case_analysis 0 [get_ports test_mode]

# The scan multiplexers at every flop select functional data.
set_case_analysis 0 [get_ports scan_en]

# The scan inputs reach only the scan data pins, which scan_en = 0
# deselects, so they are held to keep those pins out of the timing.
set_case_analysis 0 [get_ports {scan_in[*]}]

# ---------------------------------------------------------------- board

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 5.0 [all_outputs]

# ---------------------------------------------------------------- front end

set fe_inputs [get_ports {fe_sync fe_valid[*] fe_mt0[*] fe_mt1[*]}]
set_input_delay -clock fe_clk -min 2.0 $fe_inputs
set_input_delay -clock fe_clk -max 8.0 $fe_inputs

# ---------------------------------------------------------------- SPI

# The host launches MOSI and the frame on the falling edge.
set spi_inputs [get_ports {spi_csn spi_mosi}]
set_input_delay -clock spi_sck -clock_fall -min  0.0 $spi_inputs
set_input_delay -clock spi_sck -clock_fall -max 22.0 $spi_inputs

# MISO is launched on the rising edge and sampled on the next one.
set_output_delay -clock spi_sck -min  0.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -max 20.0 [get_ports spi_miso]

# ---------------------------------------------------------------- status

set status_outputs [get_ports {irq status[*]}]
set_output_delay -clock clk_core -min 0.0 $status_outputs
set_output_delay -clock clk_core -max 4.0 $status_outputs

# irq and status are levels that hold for at least 16 cycles after each
# change, which the testbench asserts, so the host samples them two cycles on.
set_multicycle_path 2 -setup -to $status_outputs
set_multicycle_path 1 -hold  -to $status_outputs

# ---------------------------------------------------------------- reset

# rst_n is asynchronous. It reaches only reset synchronizers and the reset
# pins of registers whose clock is stopped while it is released. The bound is
# the grade's 7.0 ns, under the core period.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ---------------------------------------------------------------- crossings

# fe_clk to clk_core: the FIFO write pointers and loss counters (Gray, two-stage
# synchronizers), the FIFO words that the write pointers qualify, the loss
# toggles and the reset request. The bound stays under one core period, so a
# word or a pointer step has settled before the synchronized pointer is seen;
# at 7.0 ns it also makes the functional closure serve these paths, which
# capture times as single-cycle paths of 7.5 ns.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks fe_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks fe_clk] -to [get_clocks clk_core]

# clk_core to fe_clk: the FIFO read pointers (Gray), the reset acknowledge and
# fe_reset into the fe_clk reset synchronizer. The read pointer steps every
# 7.5 ns, so the bound stays under that period: with a bound above it a bit
# of one step could arrive after a bit of the next, and the synchronizer
# could take a code far from both.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks fe_clk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks fe_clk]

# spi_sck to clk_core: the request toggle (two-stage synchronizer) and the
# request data that it qualifies. The data is held from the toggling edge, and
# the bound is shorter than the synchronizer's two core cycles; at 7.0 ns it
# also serves capture, where these paths are single-cycle paths of 7.5 ns.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks clk_core]

# clk_core to spi_sck: the held read data, loaded into the shift register on
# the last turnaround edge. The register file holds it within 24 core cycles
# of the request, at least 200 ns before that edge.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks spi_sck]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks spi_sck]
