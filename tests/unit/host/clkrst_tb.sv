// ============================================================================
// clkrst_tb.sv : clock mux and reset synchronizer test of flcs_clkrst
// ============================================================================

`timescale 1ns/1ps

module clkrst_tb;

  logic clk_core  = 1'b0;
  logic fe_clk    = 1'b0;
  logic spi_sck   = 1'b0;
  logic rst_n     = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en   = 1'b0;
  logic fe_reset  = 1'b0;
  logic dp_reset  = 1'b0;

  logic clk;
  logic fe_clk_int;
  logic spi_sck_int;
  logic core_rst_n;
  logic dp_rst_n;
  logic fe_rst_n;
  logic spi_rst_n;

  int errors = 0;

  flcs_clkrst dut (.*);

  always #4.1665 clk_core = ~clk_core;
  always #10     fe_clk   = ~fe_clk;
  always #25     spi_sck  = ~spi_sck;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  task automatic expect_level(input string name, input logic seen, input logic want);
    if (seen !== want) begin
      $display("ERROR %0t %s: %b, expected %b", $time, name, seen, want);
      errors++;
    end
  endtask

  task automatic expect_resets(input string step, input logic core, input logic dp, input logic fe, input logic spi);
    expect_level({step, " core_rst_n"}, core_rst_n, core);
    expect_level({step, " dp_rst_n"},   dp_rst_n,   dp);
    expect_level({step, " fe_rst_n"},   fe_rst_n,   fe);
    expect_level({step, " spi_rst_n"},  spi_rst_n,  spi);
  endtask

  // The output clocks must follow the selected source in every sample.
  task automatic check_clocks(input string step, input int samples);
    for (int sample = 0; sample < samples; sample++) begin
      #0.731;
      expect_level({step, " clk"}, clk, clk_core);
      expect_level({step, " fe_clk_int"},  fe_clk_int,  test_mode ? clk_core : fe_clk);
      expect_level({step, " spi_sck_int"}, spi_sck_int, test_mode ? clk_core : spi_sck);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    #1 rst_n = 1'b0;
    #2;
    expect_resets("power-up", 1'b0, 1'b0, 1'b0, 1'b0);
    check_clocks("functional", 200);

    // release on the destination clocks
    @(negedge clk_core);
    @(negedge fe_clk);
    rst_n = 1'b1;
    #0.1;
    expect_resets("release", 1'b0, 1'b0, 1'b0, 1'b1);
    @(posedge clk_core);
    #0.1;
    expect_level("core after one edge", core_rst_n, 1'b0);
    @(posedge clk_core);
    #0.1;
    expect_level("core after two edges", core_rst_n, 1'b1);
    expect_level("dp with core", dp_rst_n, 1'b0);
    @(posedge clk_core);
    #0.1;
    expect_level("dp one edge later", dp_rst_n, 1'b1);
    wait (fe_rst_n === 1'b1);
    repeat (4) @(posedge clk_core);
    expect_resets("running", 1'b1, 1'b1, 1'b1, 1'b1);

    // front-end reset alone, asserted at once and released on fe_clk
    @(posedge clk_core);
    #0.2 fe_reset = 1'b1;
    #0.1;
    expect_resets("fe_reset", 1'b1, 1'b1, 1'b0, 1'b1);
    repeat (20) @(posedge clk_core);
    expect_resets("fe_reset held", 1'b1, 1'b1, 1'b0, 1'b1);
    @(negedge fe_clk);
    #0.2 fe_reset = 1'b0;
    @(posedge fe_clk);
    #0.1;
    expect_level("fe after one edge", fe_rst_n, 1'b0);
    @(posedge fe_clk);
    #0.1;
    expect_level("fe after two edges", fe_rst_n, 1'b1);

    // data-path reset alone, registered on clk_core
    @(posedge clk_core);
    #0.2 dp_reset = 1'b1;
    #0.1;
    expect_level("dp before its edge", dp_rst_n, 1'b1);
    @(posedge clk_core);
    #0.1;
    expect_resets("dp_reset", 1'b1, 1'b0, 1'b1, 1'b1);
    repeat (16) @(posedge clk_core);
    #0.2 dp_reset = 1'b0;
    @(posedge clk_core);
    #0.1;
    expect_resets("dp released", 1'b1, 1'b1, 1'b1, 1'b1);

    // chip reset asserts every output at once
    #1.3 rst_n = 1'b0;
    #0.1;
    expect_resets("rst_n", 1'b0, 1'b0, 1'b0, 1'b0);
    #100 rst_n = 1'b1;
    repeat (4) @(posedge fe_clk);
    expect_resets("rst_n released", 1'b1, 1'b1, 1'b1, 1'b1);

    // test mode: clk_core everywhere and rst_n on every reset output
    test_mode = 1'b1;
    check_clocks("test mode", 200);
    fe_reset = 1'b1;
    dp_reset = 1'b1;
    repeat (3) @(posedge clk_core);
    #0.1;
    expect_resets("test mode bypass", 1'b1, 1'b1, 1'b1, 1'b1);
    for (int step = 0; step < 20; step++) begin
      #($urandom_range(1, 30) * 0.37) rst_n = ~rst_n;
      #0.05;
      expect_resets("test mode follows rst_n", rst_n, rst_n, rst_n, rst_n);
    end

    // back to functional mode
    rst_n = 1'b0;
    fe_reset = 1'b0;
    dp_reset = 1'b0;
    #20 test_mode = 1'b0;
    check_clocks("functional again", 100);
    rst_n = 1'b1;
    repeat (4) @(posedge fe_clk);
    expect_resets("functional again", 1'b1, 1'b1, 1'b1, 1'b1);

    if (errors == 0) begin
      $display("clkrst_tb: 1 passed, 0 failed");
    end else begin
      $display("clkrst_tb: 0 passed, 1 failed (%0d errors)", errors);
      $error("clkrst_tb failed");
    end
    $finish;
  end

endmodule
