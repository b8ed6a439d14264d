// ============================================================================
// xcheck_tb.sv : control outputs known after reset, four states
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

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
  localparam int  WATCH_CYCLES   = 1200;

  logic       clk_core  = 1'b0;
  logic       fe_clk    = 1'b0;
  logic       rst_n     = 1'b0;
  logic [3:0] scan_in   = 4'b0000;

  wire        spi_sck;
  wire        spi_csn;
  wire        spi_mosi;
  wire        spi_miso;
  wire  [3:0] scan_out;
  wire        irq;
  wire  [2:0] status;

  always #(core_period_ns / 2.0) clk_core = ~clk_core;

  initial begin
    #3.1;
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
    .scan_in   (scan_in),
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
  // Watch
  // ==========================================================================

  wire [8:0] controls = {irq, status, spi_miso, scan_out};

  string  names [9] = '{"irq", "status[2]", "status[1]", "status[0]", "spi_miso",
                        "scan_out[3]", "scan_out[2]", "scan_out[1]", "scan_out[0]"};
  bit     watching = 0;
  int     samples  = 0;
  int     unknown_samples [9];
  realtime first_unknown [9];

  // Sampled on both edges, so a glitch to X on either phase is seen
  always @(clk_core) begin
    if (watching) begin
      samples++;
      for (int i = 0; i < 9; i++)
        if ($isunknown(controls[8 - i])) begin
          if (unknown_samples[i] == 0)
            first_unknown[i] = $realtime;
          unknown_samples[i]++;
        end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [31:0] value;
    string unknown_names;
    bit ready_seen;

    scan_in = 4'($urandom);
    #(100.0);
    watching = 1;
    #(20.0);
    rst_n = 1'b1;

    // clear sequence, then a register read that drives MISO
    repeat (WATCH_CYCLES) begin
      @(posedge clk_core);
      if (status[0] === 1'b1)
        ready_seen = 1;
    end
    u_spi.read_reg(REG_ID, value);
    expect_word("ID", REG_ID, value, CHIP_ID);
    u_spi.read_reg(REG_STATUS, value);
    checks++;
    if ($isunknown(value))
      fail($sformatf("STATUS reads 0x%08h", value));
    repeat (20)
      @(posedge clk_core);
    watching = 0;

    unknown_names = "";
    for (int i = 0; i < 9; i++)
      if (unknown_samples[i] != 0) begin
        unknown_names = {unknown_names, " ", names[i]};
        $display("unknown: %s %0d of %0d samples, first at %0.1f ns", names[i], unknown_samples[i],
                 samples, first_unknown[i]);
      end
    if (!ready_seen)
      fail($sformatf("status[0] (ready) did not rise within %0d cycles of reset", WATCH_CYCLES));
    if (unknown_names == "" && failures == 0 && samples > 0)
      $display("MEASURE xcheck PASS: 9 control outputs known in %0d samples from reset on", samples);
    else
      $display("MEASURE xcheck FAIL: unknown after reset:%s; %0d other failures in %0d samples",
               unknown_names == "" ? " none" : unknown_names, failures, samples);
    $finish;
  end

  initial begin
    #(200000.0);
    $display("MEASURE xcheck FAIL: watchdog at 200 us");
    $finish;
  end

endmodule
