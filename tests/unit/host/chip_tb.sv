// ============================================================================
// chip_tb.sv : pad ring wiring test of flcs_chip
// ============================================================================

`timescale 1ns/1ps

module chip_tb;

  logic       fe_clk;
  logic       fe_sync;
  logic [1:0] fe_valid;
  logic [8:0] fe_mt0;
  logic [8:0] fe_mt1;
  logic       spi_sck;
  logic       spi_csn;
  logic       spi_mosi;
  wire        spi_miso;
  logic       clk_core;
  logic       rst_n;
  logic       test_mode;
  logic       scan_en;
  logic [3:0] scan_in;
  wire  [3:0] scan_out;
  wire        irq;
  wire  [2:0] status;

  int errors = 0;

  flcs_chip dut (.*);

  // ==========================================================================
  // Checks
  // ==========================================================================

  task automatic expect_bits(input string name, input logic [31:0] seen, input logic [31:0] want);
    if (seen !== want) begin
      $display("ERROR %s: %h, expected %h", name, seen, want);
      errors++;
    end
  endtask

  task automatic check_ring();
    // inputs reach the core port of the same name
    expect_bits("fe_clk",    dut.u_core.fe_clk,    fe_clk);
    expect_bits("fe_sync",   dut.u_core.fe_sync,   fe_sync);
    expect_bits("fe_valid",  dut.u_core.fe_valid,  fe_valid);
    expect_bits("fe_mt0",    dut.u_core.fe_mt0,    fe_mt0);
    expect_bits("fe_mt1",    dut.u_core.fe_mt1,    fe_mt1);
    expect_bits("spi_sck",   dut.u_core.spi_sck,   spi_sck);
    expect_bits("spi_csn",   dut.u_core.spi_csn,   spi_csn);
    expect_bits("spi_mosi",  dut.u_core.spi_mosi,  spi_mosi);
    expect_bits("clk_core",  dut.u_core.clk_core,  clk_core);
    expect_bits("rst_n",     dut.u_core.rst_n,     rst_n);
    expect_bits("test_mode", dut.u_core.test_mode, test_mode);
    expect_bits("scan_en",   dut.u_core.scan_en,   scan_en);
    expect_bits("scan_in",   dut.u_core.scan_in,   scan_in);

    // outputs leave through their own pads
    expect_bits("spi_miso", spi_miso, spi_mosi);
    expect_bits("scan_out", scan_out, scan_in ^ {4{scan_en}});
    expect_bits("irq",      irq,      fe_sync ^ rst_n);
    expect_bits("status",   status,   {fe_valid[1] ^ spi_csn, fe_valid[0] ^ test_mode, spi_sck ^ clk_core ^ fe_clk});

    // pad instance names used by the floorplan
    expect_bits("u_pad_fe_mt0_3",   dut.u_pad_fe_mt0_3.p2c,   fe_mt0[3]);
    expect_bits("u_pad_fe_mt1_8",   dut.u_pad_fe_mt1_8.p2c,   fe_mt1[8]);
    expect_bits("u_pad_fe_valid_1", dut.u_pad_fe_valid_1.p2c, fe_valid[1]);
    expect_bits("u_pad_scan_in_2",  dut.u_pad_scan_in_2.p2c,  scan_in[2]);
    expect_bits("u_pad_scan_out_1", dut.u_pad_scan_out_1.pad, scan_out[1]);
    expect_bits("u_pad_status_2",   dut.u_pad_status_2.pad,   status[2]);
    expect_bits("u_pad_spi_miso",   dut.u_pad_spi_miso.pad,   spi_miso);
    expect_bits("u_pad_rst_n",      dut.u_pad_rst_n.p2c,      rst_n);
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  logic [41:0] inputs;

  initial begin
    // one input high at a time, then random words
    for (int step = 0; step < 33 + 200; step++) begin
      if (step < 33) begin
        inputs = 42'd1 << step;
      end else begin
        inputs = {$urandom, $urandom};
      end
      {fe_clk, fe_sync, fe_valid, fe_mt0, fe_mt1, spi_sck, spi_csn, spi_mosi,
       clk_core, rst_n, test_mode, scan_en, scan_in} = inputs[32:0];
      #5;
      check_ring();
    end

    if (errors == 0) begin
      $display("chip_tb: 1 passed, 0 failed");
    end else begin
      $display("chip_tb: 0 passed, 1 failed (%0d errors)", errors);
      $error("chip_tb failed");
    end
    $finish;
  end

endmodule
