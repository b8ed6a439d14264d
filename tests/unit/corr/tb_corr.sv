// ============================================================================
// tb_corr.sv : correlator unit test against the reference model's cases
// ============================================================================

`timescale 1ns/1ps

module tb_corr;

  localparam int LAGS        = 136;
  localparam int HST_WORDS   = 256;
  localparam int STIM_DEPTH  = 8192;
  localparam int EXPECT_SIZE = LAGS * 6 + 2 * HST_WORDS + 7;
  localparam int EXPECT_HST  = LAGS * 6;
  localparam int EXPECT_SAT  = EXPECT_HST + 2 * HST_WORDS;
  localparam int EXPECT_BINS = EXPECT_SAT + 4;
  localparam int MAX_BINS    = 4096;

  localparam logic [7:0] OP_PUSH       = 8'h01;
  localparam logic [7:0] OP_WAIT       = 8'h02;
  localparam logic [7:0] OP_CORR_EN    = 8'h03;
  localparam logic [7:0] OP_BIN_COUNT  = 8'h04;
  localparam logic [7:0] OP_HOST_WRITE = 8'h05;
  localparam logic [7:0] OP_WAIT_IDLE  = 8'h06;
  localparam logic [7:0] OP_CLEAR      = 8'h07;
  localparam logic [7:0] OP_FLUSH      = 8'h08;
  localparam logic [7:0] OP_QUIET      = 8'h09;
  localparam logic [7:0] OP_MARK       = 8'h0A;
  localparam logic [7:0] OP_END        = 8'hFF;

  // ==========================================================================
  // Clock and DUT
  // ==========================================================================

  logic clk = 1'b0;
  logic dp_rst_n = 1'b0;

  always #4.1665 clk = ~clk;

  logic        fe_flush = 1'b0;
  logic        corr_en = 1'b1;
  logic        push0_valid = 1'b0;
  logic [15:0] push0_s1 = '0;
  logic [15:0] push0_s2 = '0;
  logic        push1_valid = 1'b0;
  logic [15:0] push1_s1 = '0;
  logic [15:0] push1_s2 = '0;
  logic [1:0]  queue_stall;
  logic        corr_busy;
  logic [3:0]  sat_evt;
  logic [31:0] bin_count;
  logic        mem_active;
  logic        bin_count_we = 1'b0;
  logic [31:0] bin_count_wdata = '0;
  logic        clear_active = 1'b0;
  logic [8:0]  clear_addr = '0;
  logic        host_req = 1'b0;
  logic        host_we = 1'b0;
  logic [11:0] host_addr = '0;
  logic [31:0] host_wdata = '0;
  logic        host_gnt;
  logic        host_rvalid;
  logic [31:0] host_rdata;
  logic [63:0] bist_rdata_acc0;
  logic [63:0] bist_rdata_acc1;
  logic [63:0] bist_rdata_acc2;
  logic [63:0] bist_rdata_hst;

  flcs_corr dut (
    .clk             (clk),
    .dp_rst_n        (dp_rst_n),
    .scan_en         (1'b0),
    .fe_flush        (fe_flush),
    .corr_en         (corr_en),
    .push0_valid     (push0_valid),
    .push0_s1        (push0_s1),
    .push0_s2        (push0_s2),
    .push1_valid     (push1_valid),
    .push1_s1        (push1_s1),
    .push1_s2        (push1_s2),
    .queue_stall     (queue_stall),
    .corr_busy       (corr_busy),
    .sat_evt         (sat_evt),
    .bin_count       (bin_count),
    .mem_active      (mem_active),
    .bin_count_we    (bin_count_we),
    .bin_count_wdata (bin_count_wdata),
    .clear_active    (clear_active),
    .clear_addr      (clear_addr),
    .host_req        (host_req),
    .host_we         (host_we),
    .host_addr       (host_addr),
    .host_wdata      (host_wdata),
    .host_gnt        (host_gnt),
    .host_rvalid     (host_rvalid),
    .host_rdata      (host_rdata),
    .bist_en         (4'd0),
    .bist_men        (1'b0),
    .bist_wen        (1'b0),
    .bist_addr       (9'd0),
    .bist_wdata      (64'd0),
    .bist_rdata_acc0 (bist_rdata_acc0),
    .bist_rdata_acc1 (bist_rdata_acc1),
    .bist_rdata_acc2 (bist_rdata_acc2),
    .bist_rdata_hst  (bist_rdata_hst)
  );

  // ==========================================================================
  // Monitors
  // ==========================================================================

  int     errors = 0;
  int     checks = 0;
  int     check_failures = 0;
  longint cycle = 0;
  int     sat_count [4];
  logic [1:0] quiet = 2'd0;
  int     quiet_cycles = 0;
  logic   marked = 1'b0;
  int     mark_start = 0;
  int     max_fill = 0;
  int     window_fill = 0;
  int     bins_seen = 0;
  int     lags_done = 0;
  int     engine_cycles = 0;
  int     busy_run = 0;
  int     longest_busy = 0;
  int     bin_cycles [MAX_BINS];
  int     window_worst = 0;
  int     window_bins = 0;

  initial begin
    for (int k = 0; k < 4; k++) begin
      sat_count[k] = 0;
    end
  end

  always @(negedge clk) begin
    cycle = cycle + 1;
    if (dp_rst_n) begin
      for (int k = 0; k < 4; k++) begin
        if (sat_evt[k]) begin
          sat_count[k] = sat_count[k] + 1;
        end
      end

      if (quiet != 2'd0) begin
        quiet_cycles = quiet_cycles + 1;
      end
      if (quiet[0] && mem_active) begin
        errors = errors + 1;
        $error("tb_corr: macro enabled at cycle %0d while only zero bins arrive", cycle);
      end
      if (quiet[1] && (dut.macro_active[2:0] != 3'd0)) begin
        errors = errors + 1;
        $error("tb_corr: accumulator enabled at cycle %0d while every product is zero", cycle);
      end

      if (32'(dut.queue_fill) > max_fill) begin
        max_fill = 32'(dut.queue_fill);
      end
      if (marked && 32'(dut.queue_fill) > window_fill) begin
        window_fill = 32'(dut.queue_fill);
      end

      if (corr_busy) begin
        busy_run = busy_run + 1;
        if (busy_run > longest_busy) begin
          longest_busy = busy_run;
        end
      end else begin
        busy_run = 0;
      end

      if (marked) begin
        if (dut.u_mac.acc_write) begin
          lags_done = lags_done + 1;
        end
        if (dut.u_sched.busy || dut.u_mac.busy) begin
          engine_cycles = engine_cycles + 1;
        end
        // cycles of each bin, from its pop to the pop of the next
        if (dut.bin_start && window_bins < MAX_BINS) begin
          bin_cycles[window_bins] = 0;
          window_bins = window_bins + 1;
        end
        if (window_bins > 0 && (dut.u_sched.bin_active || dut.bin_start)) begin
          bin_cycles[window_bins - 1] = bin_cycles[window_bins - 1] + 1;
        end
      end
    end
  end

  // ==========================================================================
  // Bench tasks
  // ==========================================================================

  task automatic fail(input string message);
    errors = errors + 1;
    $error("tb_corr: %s", message);
  endtask

  task automatic wait_idle();
    int quiet_run;
    int waited;
    quiet_run = 0;
    waited = 0;
    while (quiet_run < 4) begin
      @(negedge clk);
      quiet_run = corr_busy ? 0 : quiet_run + 1;
      waited = waited + 1;
      if (waited > 200000) begin
        fail("correlator never went idle");
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  task automatic host_write(input logic [11:0] addr, input logic [31:0] data);
    host_req   <= 1'b1;
    host_we    <= 1'b1;
    host_addr  <= addr;
    host_wdata <= data;
    #1;
    if (!host_gnt) begin
      fail($sformatf("host write to %03x not granted in its cycle", addr));
    end
    @(negedge clk);
    host_req <= 1'b0;
    host_we  <= 1'b0;
  endtask

  task automatic host_read(input logic [11:0] addr, output logic [31:0] data);
    host_req  <= 1'b1;
    host_we   <= 1'b0;
    host_addr <= addr;
    #1;
    if (!host_gnt) begin
      fail($sformatf("host read of %03x not granted in its cycle", addr));
    end
    @(negedge clk);
    host_req <= 1'b0;
    if (host_rvalid) begin
      fail("host read data one cycle early");
    end
    @(negedge clk);
    if (!host_rvalid) begin
      fail($sformatf("host read of %03x without rvalid two cycles after the grant", addr));
    end
    data = host_rdata;
  endtask

  task automatic run_clear();
    for (int address = 0; address < 512; address++) begin
      clear_active <= 1'b1;
      clear_addr   <= 9'(address);
      @(negedge clk);
    end
    clear_active <= 1'b0;
    clear_addr   <= '0;
    @(negedge clk);
  endtask

  task automatic check_word(input string what, input logic [31:0] got, input logic [31:0] want);
    checks = checks + 1;
    if (got !== want) begin
      check_failures = check_failures + 1;
      fail($sformatf("%s read %08x, model %08x", what, got, want));
    end
  endtask

  // ==========================================================================
  // Case
  // ==========================================================================

  logic [127:0] stim [STIM_DEPTH];
  logic [31:0]  expected [EXPECT_SIZE];
  string        case_name;

  initial begin
    logic [127:0] op;
    logic [31:0]  data;
    int           position;
    int           window_sum;

    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "random";
    end
    for (int index = 0; index < STIM_DEPTH; index++) begin
      stim[index] = {8'hFF, 120'd0};
    end
    $readmemh({"tests/cases/corr/", case_name, ".stim"}, stim);
    $readmemh({"tests/cases/corr/", case_name, ".expect"}, expected);

    repeat (5) @(negedge clk);
    dp_rst_n <= 1'b1;
    repeat (3) @(negedge clk);

    position = 0;
    op = stim[0];
    while (op[127:120] != OP_END) begin
      case (op[127:120])
        OP_PUSH: begin
          push0_valid <= op[64];
          push0_s1    <= op[15:0];
          push0_s2    <= op[31:16];
          push1_valid <= op[65];
          push1_s1    <= op[47:32];
          push1_s2    <= op[63:48];
          @(negedge clk);
          push0_valid <= 1'b0;
          push1_valid <= 1'b0;
        end
        OP_WAIT: begin
          repeat (op[31:0]) @(negedge clk);
        end
        OP_CORR_EN: begin
          corr_en <= op[0];
        end
        OP_BIN_COUNT: begin
          bin_count_we    <= 1'b1;
          bin_count_wdata <= op[31:0];
          @(negedge clk);
          bin_count_we <= 1'b0;
          @(negedge clk);
          check_word("bin_count after a write", bin_count, op[31:0]);
        end
        OP_HOST_WRITE: begin
          host_write(op[43:32], op[31:0]);
        end
        OP_WAIT_IDLE: begin
          wait_idle();
        end
        OP_CLEAR: begin
          wait_idle();
          run_clear();
          check_word("bin_count after the clear", bin_count, 32'd0);
        end
        OP_FLUSH: begin
          fe_flush <= 1'b1;
          @(negedge clk);
          fe_flush <= 1'b0;
        end
        OP_QUIET: begin
          quiet <= op[1:0];
          @(negedge clk);
        end
        OP_MARK: begin
          if (op[0]) begin
            marked        = 1'b1;
            mark_start    = int'(cycle);
            window_bins   = 0;
            window_fill   = 0;
            lags_done     = 0;
            engine_cycles = 0;
          end else begin
            marked = 1'b0;
            window_sum = 0;
            for (int index = 0; index < window_bins; index++) begin
              window_sum = window_sum + bin_cycles[index];
              if (index >= 64) begin
                window_sum = window_sum - bin_cycles[index - 64];
              end
              if (window_sum > window_worst) begin
                window_worst = window_sum;
              end
            end
            $display("tb_corr: window of %0d bins, %0d lags in %0d engine cycles (%0.3f cycles a lag), queue fill at most %0d",
                     window_bins, lags_done, engine_cycles,
                     lags_done > 0 ? real'(engine_cycles) / real'(lags_done) : 0.0, window_fill);
          end
        end
        default: begin
          fail($sformatf("unknown stimulus word %032x", op));
        end
      endcase
      position = position + 1;
      op = stim[position];
    end

    wait_idle();

    // ------------------------------------------------------------------ results
    for (int lag = 0; lag < LAGS; lag++) begin
      for (int k = 0; k < 8; k++) begin
        host_read(12'(8 * lag + k), data);
        check_word($sformatf("lag %0d word %0d", lag, k), data, k < 6 ? expected[6 * lag + k] : 32'd0);
      end
    end
    for (int word = 0; word < 2 * HST_WORDS; word++) begin
      host_read(12'h800 | 12'(word), data);
      check_word($sformatf("history word %0d half %0d", word / 2, word % 2), data, expected[EXPECT_HST + word]);
    end
    for (int k = 0; k < 4; k++) begin
      check_word($sformatf("saturation events of product %0d", k), 32'(sat_count[k]), expected[EXPECT_SAT + k]);
    end
    check_word("final bin_count", bin_count, expected[EXPECT_BINS]);

    $display("tb_corr: case %s, %0d bins, %0d model lags, queue fill at most %0d, longest busy stretch %0d cycles",
             case_name, expected[EXPECT_BINS + 1], expected[EXPECT_BINS + 2], max_fill, longest_busy);
    if (window_worst > 0) begin
      $display("tb_corr: worst 64 consecutive bins took %0d engine cycles of %0d", window_worst, 64 * 64);
    end
    if (quiet_cycles > 0) begin
      $display("tb_corr: %0d cycles checked for quiet macros", quiet_cycles);
    end
    $display("%0d passed, %0d failed", checks - check_failures, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    #20ms;
    $display("tb_corr: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
