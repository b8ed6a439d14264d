// ============================================================================
// scan_tb.sv : shifts a pattern through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_tb;

  localparam int  CHAINS        = 4;
  localparam real SHIFT_PERIOD  = 40.0;
  localparam int  FLUSH_EXTRA   = 32;
  localparam int  PATTERN_EXTRA = 256;

  logic             clk_core = 1'b0;
  logic             rst_n    = 1'b0;
  logic             scan_en  = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;

  wire               spi_miso;
  wire  [CHAINS-1:0] scan_out;
  wire               irq;
  wire  [2:0]        status;

  flcs_chip dut (
    .fe_clk    (1'b0),
    .fe_sync   (1'b0),
    .fe_valid  (2'b00),
    .fe_mt0    (9'd0),
    .fe_mt1    (9'd0),
    .spi_sck   (1'b0),
    .spi_csn   (1'b1),
    .spi_mosi  (1'b0),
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

  // ==========================================================================
  // Shift
  // ==========================================================================

  int expected_length [CHAINS];
  int longest;

  // One shift: inputs change half a period ahead of the rising edge, and
  // outputs are taken just before it.
  task automatic shift(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] seen);
    #(SHIFT_PERIOD / 2.0);
    clk_core = 1'b0;
    scan_in = bits;
    #(SHIFT_PERIOD / 2.0 - 1.0);
    seen = scan_out;
    #(1.0);
    clk_core = 1'b1;
  endtask

  initial begin
    logic [CHAINS-1:0] seen;
    logic [CHAINS-1:0] pattern [];
    int mismatches [CHAINS];
    int first_one [CHAINS];
    int steps;
    string failed;

    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", k), expected_length[k])) begin
        $display("MEASURE scan FAIL: no +chain%0d length given", k);
        $finish;
      end
      if (expected_length[k] > longest)
        longest = expected_length[k];
      mismatches[k] = 0;
      first_one[k] = -1;
    end

    // reset, then flush every chain with zeros
    clk_core = 1'b1;
    #(100.0);
    rst_n = 1'b1;
    scan_en = 1'b1;
    repeat (longest + FLUSH_EXTRA)
      shift('0, seen);

    // Random pattern, first bit 1, so a short chain shows it early. It runs
    // for two chain lengths, because a pattern bit that reaches a control
    // flop (a reset or clock enable) late in the first length can upset a
    // flop early in another chain, and only the second length brings that
    // to the output.
    steps = 2 * longest + PATTERN_EXTRA;
    pattern = new[steps];
    for (int i = 0; i < steps; i++)
      pattern[i] = i == 0 ? '1 : CHAINS'($urandom);

    for (int i = 0; i < steps; i++) begin
      shift(pattern[i], seen);
      for (int k = 0; k < CHAINS; k++) begin
        logic expected;
        expected = i < expected_length[k] ? 1'b0 : pattern[i - expected_length[k]][k];
        if (seen[k] !== expected) begin
          if (mismatches[k] < 5)
            $display("chain %0d, shift %0d: scan_out %b, expected %b", k, i, seen[k], expected);
          mismatches[k]++;
        end
        if (first_one[k] < 0 && seen[k] === 1'b1)
          first_one[k] = i;
      end
    end

    failed = "";
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d: pattern out expected after %0d shifts, seen after %0d, %0d mismatches of %0d", k,
               expected_length[k], first_one[k], mismatches[k], steps);
      if (mismatches[k] != 0 || first_one[k] != expected_length[k])
        failed = {failed, $sformatf(" chain %0d", k)};
    end
    if (failed == "")
      $display("MEASURE scan PASS: %0d chains shift %0d bits each with the expected latency (%0d to %0d shift cycles)",
               CHAINS, steps, expected_length.min()[0], longest);
    else
      $display("MEASURE scan FAIL: wrong pattern or latency on%s", failed);
    $finish;
  end

endmodule
