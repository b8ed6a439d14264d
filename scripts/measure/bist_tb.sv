// ============================================================================
// bist_tb.sv : memory BIST over SPI on a chip netlist
// ============================================================================

`timescale 1ns/1ps

module bist_tb;

  import flcs_tb_pkg::*;

  localparam real CORE_PERIOD_NS = 8.333;
  localparam real FE_PERIOD_NS   = 20.0;
  localparam real BIST_LIMIT_NS  = 3000000.0;

  logic clk_core = 1'b0;
  logic fe_clk   = 1'b0;
  logic rst_n    = 1'b0;

  wire        spi_sck;
  wire        spi_csn;
  wire        spi_mosi;
  wire        spi_miso;
  wire  [3:0] scan_out;
  wire        irq;
  wire  [2:0] status;

  always #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;

  initial begin
    #5.3;
    forever #(FE_PERIOD_NS / 2.0) fe_clk = ~fe_clk;
  end

  flcs_chip dut (
    .fe_clk    (fe_clk),
    .fe_sync   (1'b0),
    .fe_valid  (2'b00),
    .fe_mt0    (9'd0),
    .fe_mt1    (9'd0),
    .spi_sck   (spi_sck),
    .spi_csn   (spi_csn),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (4'b0000),
    .scan_out  (scan_out),
    .irq       (irq),
    .status    (status)
  );

  flcs_tb_spi u_spi (
    .spi_sck  (spi_sck),
    .spi_csn  (spi_csn),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // BIST_RESULT bit order, as the BIST enables are numbered
  string macro_names [9] = '{"hist0", "hist1", "wgt0", "wgt1", "pat", "acc0", "acc1", "acc2", "hst"};

  task automatic wait_ready();
    logic [31:0] value;
    repeat (200) begin
      u_spi.read_reg(REG_STATUS, value);
      if (value[ST_READY] === 1'b1)
        return;
    end
    fail($sformatf("STATUS.ready not set after reset (STATUS 0x%08h)", value));
  endtask

  initial begin
    logic [31:0] result;
    logic [31:0] flags;
    realtime start_ns;
    realtime done_ns;
    string failing;

    #(100.0);
    rst_n = 1'b1;
    wait_ready();
    u_spi.read_reg(REG_BIST_RESULT, result);
    expect_word("BIST_RESULT before BIST", REG_BIST_RESULT, result, 32'h0);

    u_spi.write_reg(REG_CMD, 32'd1 << CMD_BIST_START);
    start_ns = $realtime;
    while (status[1] !== 1'b1 && $realtime < start_ns + BIST_LIMIT_NS)
      @(posedge clk_core);
    done_ns = $realtime;
    checks++;
    if (status[1] !== 1'b1)
      fail($sformatf("status[1] (bist_done) did not rise within %0.0f us", BIST_LIMIT_NS / 1000.0));

    u_spi.read_reg(REG_BIST_RESULT, result);
    u_spi.read_reg(REG_FLAGS, flags);
    expect_word("BIST_RESULT", REG_BIST_RESULT, result, 32'h0001_0000);
    expect_word("FLAGS.bist_done, bist_fail", REG_FLAGS, flags & 32'h18, 32'h08);
    checks++;
    if (status[2] !== 1'b0)
      fail($sformatf("status[2] (bist_fail) is %b", status[2]));

    failing = "";
    for (int m = 0; m < 9; m++)
      if (result[m] !== 1'b0)
        failing = {failing, " ", macro_names[m]};
    $display("BIST_RESULT 0x%08h, FLAGS 0x%08h, status %b, BIST took %0.1f us", result, flags, status,
             (done_ns - start_ns) / 1000.0);
    if (failures == 0)
      $display("MEASURE bist PASS: 9 macros pass in %0d cycles, BIST_RESULT 0x%08h, status %b",
               int'((done_ns - start_ns) / CORE_PERIOD_NS), result, status);
    else
      $display("MEASURE bist FAIL: failing macros:%s, %0d check failures", failing == "" ? " none" : failing,
               failures);
    $finish;
  end

  initial begin
    #(BIST_LIMIT_NS + 500000.0);
    $display("MEASURE bist FAIL: watchdog");
    $finish;
  end

endmodule
