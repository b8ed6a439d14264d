// ============================================================================
// capture_tb.sv : scan capture patterns on the final netlist
// ============================================================================

`timescale 1ns/1ps

module capture_tb;

  // The core clock's period, 8.333 ns unless +period_ns gives another
  function automatic real plusarg_period(input real fallback);
    real value;
    value = fallback;
    void'($value$plusargs("period_ns=%f", value));
    return value;
  endfunction

  localparam int  CHAINS        = 4;
  localparam int  OUTPUTS       = 9;
  localparam real TESTER_CYCLE  = 40.0;
  localparam real PULSE_WIDTH   = 20.0;
  localparam real INPUT_OFFSET  = 5.0;
  localparam real STROBE        = 30.0;
  real           launch_period = plusarg_period(8.333);

  logic              clk_core  = 1'b0;
  logic              rst_n     = 1'b0;
  logic              scan_en   = 1'b1;
  logic [CHAINS-1:0] scan_in   = '0;
  logic              fe_sync   = 1'b0;
  logic [1:0]        fe_valid  = '0;
  logic [8:0]        fe_mt0    = '0;
  logic [8:0]        fe_mt1    = '0;
  logic              spi_csn   = 1'b1;
  logic              spi_mosi  = 1'b0;

  wire               spi_miso;
  wire  [CHAINS-1:0] scan_out;
  wire               irq;
  wire  [2:0]        status;

  flcs_chip dut (
    .fe_clk    (1'b0),
    .fe_sync   (fe_sync),
    .fe_valid  (fe_valid),
    .fe_mt0    (fe_mt0),
    .fe_mt1    (fe_mt1),
    .spi_sck   (1'b0),
    .spi_csn   (spi_csn),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .test_mode (1'b1),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .irq       (irq),
    .status    (status)
  );

  wire [OUTPUTS-1:0] outputs = {status, irq, spi_miso, scan_out};

  // The macros are off the chains, and the kit's models start with unknown
  // words. The first load also shifts through flops that hold no value yet,
  // while scan_en keeps the macro clocks running, so the macros write
  // unknown words. Once that load is in, every word and read register is
  // set to zero, as the clear sequence leaves them, and every later load
  // holds only known values.
  event clear_macros;

  bind SRAM_1P_behavioral_bm_bist capture_zero_1p u_zero ();
  bind SRAM_2P_behavioral_bm_bist capture_zero_2p u_zero ();

  // Timing checks in the capture cycles. A flop's violation makes it
  // unknown, which the unload shows, but the macro models only toggle their
  // notifier, so that is watched.
  logic in_capture = 1'b0;
  int   violations = 0;

  bind RM_IHPSG13_2P_512x32_c2_bm_bist capture_watch u_watch (.notifier(notifier));
  bind RM_IHPSG13_1P_512x32_c2_bm_bist capture_watch u_watch (.notifier(notifier));
  bind RM_IHPSG13_1P_512x64_c2_bm_bist capture_watch u_watch (.notifier(notifier));
  bind RM_IHPSG13_1P_256x64_c2_bm_bist capture_watch u_watch (.notifier(notifier));

  function automatic string output_name(int index);
    if (index < CHAINS)
      return $sformatf("scan_out[%0d]", index);
    if (index == CHAINS)
      return "spi_miso";
    if (index == CHAINS + 1)
      return "irq";
    return $sformatf("status[%0d]", index - CHAINS - 2);
  endfunction

  // ==========================================================================
  // Output activity
  // ==========================================================================

  realtime last_change [OUTPUTS];

  for (genvar i = 0; i < OUTPUTS; i++) begin : g_watch
    always @(outputs[i])
      last_change[i] = $realtime;
  end

  // ==========================================================================
  // Tester cycles
  // ==========================================================================

  int      length [CHAINS];
  int      longest;
  real     strobe_ns;
  int      unknown_bits;
  int      unknown_report;

  // One shift cycle: a clock pulse at the start, which takes the scan
  // inputs forced in the cycle before, the next scan inputs forced after the
  // tester's hold time, and the outputs strobed.
  task automatic shift(input logic [CHAINS-1:0] next_bits, output logic [CHAINS-1:0] seen);
    clk_core = 1'b1;
    #(INPUT_OFFSET);
    scan_in = next_bits;
    #(PULSE_WIDTH - INPUT_OFFSET);
    clk_core = 1'b0;
    #(STROBE - PULSE_WIDTH);
    seen = scan_out;
    #(TESTER_CYCLE - STROBE);
  endtask

  // A cycle without a clock pulse, in which the mode and inputs change.
  task automatic dead_cycle(input logic enable, input logic [CHAINS-1:0] bits, input logic force_inputs);
    #(INPUT_OFFSET);
    scan_en = enable;
    scan_in = bits;
    if (force_inputs) begin
      fe_sync  = 1'($urandom);
      fe_valid = 2'($urandom);
      fe_mt0   = 9'($urandom);
      fe_mt1   = 9'($urandom);
      spi_csn  = 1'($urandom);
      spi_mosi = 1'($urandom);
    end
    #(TESTER_CYCLE - INPUT_OFFSET);
  endtask

  // Launch pulse at the start of the cycle and capture pulse one core
  // period later. The outputs are strobed at strobe_ns.
  task automatic capture_cycle(output logic [OUTPUTS-1:0] strobed, output realtime launch);
    launch = $realtime;
    fork
      begin
        #(strobe_ns);
        strobed = outputs;
      end
    join_none
    in_capture = 1'b1;
    clk_core = 1'b1;
    #(launch_period / 2.0);
    clk_core = 1'b0;
    #(launch_period / 2.0);
    clk_core = 1'b1;
    #(launch_period / 2.0);
    clk_core = 1'b0;
    #(TESTER_CYCLE - 1.5 * launch_period);
    in_capture = 1'b0;
  endtask

  task automatic check_known(input logic [CHAINS-1:0] seen, input int pattern, input int bit_index);
    for (int k = 0; k < CHAINS; k++) begin
      if (bit_index < length[k] && $isunknown(seen[k])) begin
        unknown_bits++;
        if (unknown_report < 10)
          $display("pattern %0d: unload bit %0d of chain %0d is %b", pattern, bit_index, k, seen[k]);
        unknown_report++;
      end
    end
  endtask

  // ==========================================================================
  // Patterns
  // ==========================================================================

  initial begin
    int patterns;
    logic [CHAINS-1:0] seen;
    logic [CHAINS-1:0] load [];
    logic [CHAINS-1:0] loaded [];
    logic [OUTPUTS-1:0] strobed;
    realtime launch;
    realtime settle [OUTPUTS];
    int late_outputs;
    int unknown_outputs;
    int changed [CHAINS];
    int unchanged_patterns;
    string failed;

    if (!$value$plusargs("patterns=%d", patterns))
      patterns = 4;
    if (!$value$plusargs("strobe_ns=%f", strobe_ns))
      strobe_ns = STROBE;
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", k), length[k])) begin
        $display("MEASURE capture FAIL: no +chain%0d length given", k);
        $finish;
      end
      if (length[k] > longest)
        longest = length[k];
    end
    if (strobe_ns <= 0.0 || strobe_ns >= TESTER_CYCLE) begin
      $display("MEASURE capture FAIL: strobe at %.3f ns lies outside the capture cycle", strobe_ns);
      $finish;
    end
    $display("capture procedure: %.1f ns tester cycle, launch at 0, capture at %.3f ns, strobe at %.3f ns",
             TESTER_CYCLE, launch_period, strobe_ns);

    for (int i = 0; i < OUTPUTS; i++)
      settle[i] = 0.0;
    late_outputs = 0;
    unknown_outputs = 0;
    unknown_bits = 0;
    unknown_report = 0;
    unchanged_patterns = 0;

    // reset, then the first load
    #(100.0);
    rst_n = 1'b1;
    #(TESTER_CYCLE);

    load = new[longest];
    loaded = new[longest];
    for (int i = 0; i < longest; i++)
      load[i] = CHAINS'($urandom);
    dead_cycle(1'b1, load[0], 1'b0);
    for (int i = 0; i < longest; i++)
      shift(i + 1 < longest ? load[i + 1] : load[i], seen);
    -> clear_macros;

    for (int p = 0; p < patterns; p++) begin
      loaded = load;

      // capture, then scan_en back up with the next load's first bit
      dead_cycle(1'b0, CHAINS'($urandom), 1'b1);
      capture_cycle(strobed, launch);
      for (int i = 0; i < longest; i++)
        load[i] = p + 1 < patterns ? CHAINS'($urandom) : '0;
      dead_cycle(1'b1, load[0], 1'b0);

      // No pulse has come since the capture edge, so each output's last
      // change so far is the one that settled it.
      for (int i = 0; i < OUTPUTS; i++) begin
        realtime offset;
        offset = last_change[i] - launch;
        if (offset > settle[i])
          settle[i] = offset;
        if ($isunknown(strobed[i])) begin
          unknown_outputs++;
          $display("pattern %0d: %s is %b at the strobe", p, output_name(i), strobed[i]);
        end
        if (last_change[i] >= launch + strobe_ns) begin
          late_outputs++;
          $display("pattern %0d: %s changed %.3f ns after the launch edge, after the strobe at %.3f ns",
                   p, output_name(i), offset, strobe_ns);
        end
      end

      // Unload. Bit 0 of each chain was strobed in the capture cycle, and a
      // bit that the capture left alone comes out as it was loaded.
      for (int k = 0; k < CHAINS; k++)
        changed[k] = strobed[k] !== loaded[longest - length[k]][k];
      check_known(strobed[CHAINS-1:0], p, 0);
      for (int i = 0; i < longest; i++) begin
        shift(i + 1 < longest ? load[i + 1] : load[i], seen);
        check_known(seen, p, i + 1);
        for (int k = 0; k < CHAINS; k++)
          if (i + 1 < length[k] && seen[k] !== loaded[longest - length[k] + i + 1][k])
            changed[k]++;
      end
      $display("pattern %0d: capture changed %0d %0d %0d %0d bits of chains 0 to 3", p,
               changed[0], changed[1], changed[2], changed[3]);
      if (changed.sum() == 0)
        unchanged_patterns++;
    end

    // An output that no capture cycle changed was held throughout, so its
    // own settling was not seen.
    $display("%-12s %s", "output", "latest change after launch (ns)");
    for (int i = 0; i < OUTPUTS; i++)
      $display("%-12s %8.3f%s", output_name(i), settle[i], settle[i] > 0.0 ? "" : "  (held in every pattern)");

    failed = "";
    if (unknown_outputs != 0)
      failed = {failed, $sformatf(" %0d strobed outputs unknown;", unknown_outputs)};
    if (late_outputs != 0)
      failed = {failed, $sformatf(" %0d outputs not settled at the strobe;", late_outputs)};
    if (violations != 0)
      failed = {failed, $sformatf(" %0d timing-check violations in capture cycles;", violations)};
    if (unknown_bits != 0)
      failed = {failed, $sformatf(" %0d unloaded bits unknown;", unknown_bits)};
    if (unchanged_patterns != 0)
      failed = {failed, $sformatf(" %0d patterns captured nothing;", unchanged_patterns)};
    if (failed == "")
      $display("MEASURE capture PASS: %0d patterns, %0d outputs known and settled at the %.3f ns strobe (latest %.3f ns), no timing-check violation in capture cycles, every unloaded bit known",
               patterns, OUTPUTS, strobe_ns, settle.max()[0]);
    else
      $display("MEASURE capture FAIL:%s", failed);
    $finish;
  end

endmodule

// ============================================================================
// Macro contents
// ============================================================================

module capture_zero_1p;
  task automatic clear();
    for (int i = 0; i < $size(SRAM_1P_behavioral_bm_bist.memory); i++)
      SRAM_1P_behavioral_bm_bist.memory[i] = '0;
    SRAM_1P_behavioral_bm_bist.dr_r = '0;
  endtask

  always @(capture_tb.clear_macros)
    clear();
endmodule

module capture_zero_2p;
  task automatic clear();
    for (int i = 0; i < $size(SRAM_2P_behavioral_bm_bist.mem_arr); i++)
      SRAM_2P_behavioral_bm_bist.mem_arr[i] = '0;
    SRAM_2P_behavioral_bm_bist.dr_a_r = '0;
    SRAM_2P_behavioral_bm_bist.dr_b_r = '0;
  endtask

  always @(capture_tb.clear_macros)
    clear();
endmodule

// ============================================================================
// Timing checks
// ============================================================================

module capture_watch (
  input wire notifier
);
  always @(notifier)
    if (capture_tb.in_capture) begin
      capture_tb.violations++;
      if (capture_tb.violations <= 10)
        $display("%.3f ns: timing check failed in %m", $realtime);
    end
endmodule
