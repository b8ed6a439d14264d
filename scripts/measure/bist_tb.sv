// ============================================================================
// bist_tb.sv : memory BIST over SPI on a chip netlist
// ============================================================================

`timescale 1ns/1ps

module bist_tb;

  import flcs_tb_pkg::*;

  // The core clock's period, 8.333 ns unless +period_ns gives another
  function automatic real plusarg_period(input real fallback);
    real value;
    value = fallback;
    void'($value$plusargs("period_ns=%f", value));
    return value;
  endfunction

  real            core_period_ns = plusarg_period(8.333);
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

  always #(core_period_ns / 2.0) clk_core = ~clk_core;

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
  // Stuck-at fault
  // ==========================================================================

  // BIST_RESULT bit order, as the BIST enables are numbered
  string macro_names [9] = '{"hist0", "hist1", "wgt0", "wgt1", "pat", "acc0", "acc1", "acc2", "hst"};

  // +stuck_macro, +stuck_port, +stuck_bit and +stuck_value force one output
  // bit of one macro instance for the whole run. The BIST must then name
  // exactly that macro.
  string stuck_macro   = "";
  string stuck_port    = "A_DOUT";
  int    stuck_bit     = -1;
  int    stuck_value   = 0;
  int    stuck_applied = 0;

  initial begin
    void'($value$plusargs("stuck_macro=%s", stuck_macro));
    void'($value$plusargs("stuck_port=%s", stuck_port));
    void'($value$plusargs("stuck_bit=%d", stuck_bit));
    void'($value$plusargs("stuck_value=%d", stuck_value));
  end

  // The force waits 1 ns for the plusargs. B_DOUT of the two-port macros
  // is left open by the wrapper, so a fault there is one that BIST cannot see.
`define FLCS_STUCK(NAME, INSTANCE, PORT, WIDTH) \
  for (genvar b = 0; b < WIDTH; b++) begin : g_stuck_``NAME``_``PORT \
    initial begin \
      #1.0; \
      if (stuck_macro == `"NAME`" && stuck_port == `"PORT`" && stuck_bit == b) begin \
        force dut.INSTANCE.PORT[b] = stuck_value[0]; \
        stuck_applied++; \
      end \
    end \
  end

  `FLCS_STUCK(hist0, \u_core.u_photon0.u_hist.u_macro , A_DOUT, 32)
  `FLCS_STUCK(hist0, \u_core.u_photon0.u_hist.u_macro , B_DOUT, 32)
  `FLCS_STUCK(hist1, \u_core.u_photon1.u_hist.u_macro , A_DOUT, 32)
  `FLCS_STUCK(hist1, \u_core.u_photon1.u_hist.u_macro , B_DOUT, 32)
  `FLCS_STUCK(wgt0,  \u_core.u_photon0.u_wgt.u_macro , A_DOUT, 32)
  `FLCS_STUCK(wgt1,  \u_core.u_photon1.u_wgt.u_macro , A_DOUT, 32)
  `FLCS_STUCK(pat,   \u_core.u_update.u_pat.u_macro , A_DOUT, 64)
  `FLCS_STUCK(acc0,  \u_core.u_corr.u_acc0.u_macro , A_DOUT, 64)
  `FLCS_STUCK(acc1,  \u_core.u_corr.u_acc1.u_macro , A_DOUT, 64)
  `FLCS_STUCK(acc2,  \u_core.u_corr.u_acc2.u_macro , A_DOUT, 64)
  `FLCS_STUCK(hst,   \u_core.u_corr.u_hst.u_macro , A_DOUT, 64)

`undef FLCS_STUCK

  // ==========================================================================
  // Sequence
  // ==========================================================================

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
    string fault;
    logic [31:0] expected;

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
    failing = "";
    for (int m = 0; m < 9; m++)
      if (result[m] !== 1'b0)
        failing = {failing, " ", macro_names[m]};
    $display("BIST_RESULT 0x%08h, FLAGS 0x%08h, status %b, BIST took %0.1f us", result, flags, status,
             (done_ns - start_ns) / 1000.0);

    if (stuck_macro == "") begin
      expect_word("BIST_RESULT", REG_BIST_RESULT, result, 32'h0001_0000);
      expect_word("FLAGS.bist_done, bist_fail", REG_FLAGS, flags & 32'h18, 32'h08);
      checks++;
      if (status[2] !== 1'b0)
        fail($sformatf("status[2] (bist_fail) is %b", status[2]));
      if (failures == 0)
        $display("MEASURE bist PASS: 9 macros pass in %0d cycles, BIST_RESULT 0x%08h, status %b",
                 int'((done_ns - start_ns) / core_period_ns), result, status);
      else
        $display("MEASURE bist FAIL: failing macros:%s, %0d check failures", failing == "" ? " none" : failing,
                 failures);
    end else begin
      fault = $sformatf("%s %s[%0d] stuck at %0d", stuck_macro, stuck_port, stuck_bit, stuck_value);
      expected = 32'h0001_0000;
      foreach (macro_names[m])
        if (macro_names[m] == stuck_macro)
          expected[m] = 1'b1;
      checks++;
      if (stuck_applied != 1)
        fail($sformatf("the fault %s matches %0d macro pins, not one", fault, stuck_applied));
      expect_word("BIST_RESULT", REG_BIST_RESULT, result, expected);
      expect_word("FLAGS.bist_done, bist_fail", REG_FLAGS, flags & 32'h18, 32'h18);
      checks++;
      if (status[2] !== 1'b1)
        fail($sformatf("status[2] (bist_fail) is %b", status[2]));
      if (failures == 0)
        $display("MEASURE bist_fault PASS: %s, BIST names %s alone in %0d cycles, BIST_RESULT 0x%08h, status %b",
                 fault, stuck_macro, int'((done_ns - start_ns) / core_period_ns), result, status);
      else
        $display("MEASURE bist_fault FAIL: %s, failing macros:%s, %0d check failures", fault,
                 failing == "" ? " none" : failing, failures);
    end
    $finish;
  end

  initial begin
    #(BIST_LIMIT_NS + 500000.0);
    $display("MEASURE %s FAIL: watchdog", stuck_macro == "" ? "bist" : "bist_fault");
    $finish;
  end

endmodule
