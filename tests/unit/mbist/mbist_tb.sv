// ============================================================================
// mbist_tb.sv : BIST over the nine SRAM wrappers with injected faults
// ============================================================================

`timescale 1ns/1ps

module mbist_tb;

  logic clk   = 1'b0;
  logic rst_n = 1'b1;

  always #4.1665 clk = ~clk;

  // ==========================================================================
  // Controller and wrappers
  // ==========================================================================

  logic        bist_start = 1'b0;
  logic        bist_busy;
  logic        bist_done;
  logic [8:0]  bist_fail;
  logic [8:0]  bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic [8:0]  bist_addr;
  logic [63:0] bist_wdata;
  logic [31:0] bist_rdata_hist0, bist_rdata_hist1, bist_rdata_wgt0, bist_rdata_wgt1;
  logic [63:0] bist_rdata_pat, bist_rdata_acc0, bist_rdata_acc1, bist_rdata_acc2, bist_rdata_hst;
  logic [8:0]  active;

  flcs_mbist u_mbist (
    .clk, .rst_n, .scan_en (1'b0), .bist_start, .bist_busy, .bist_done, .bist_fail,
    .bist_en, .bist_men, .bist_wen, .bist_addr, .bist_wdata,
    .bist_rdata_hist0, .bist_rdata_hist1, .bist_rdata_wgt0, .bist_rdata_wgt1,
    .bist_rdata_pat, .bist_rdata_acc0, .bist_rdata_acc1, .bist_rdata_acc2, .bist_rdata_hst
  );

  flcs_sram_2p512x32 u_hist0 (
    .clk, .rst_n, .scan_en (1'b0), .a_men (1'b0), .a_addr ('0), .a_rdata (), .b_men (1'b0), .b_addr ('0), .b_wdata ('0),
    .bist_en (bist_en[0]), .bist_men, .bist_wen, .bist_addr, .bist_wdata (bist_wdata[31:0]),
    .bist_rdata (bist_rdata_hist0), .active (active[0])
  );

  flcs_sram_2p512x32 u_hist1 (
    .clk, .rst_n, .scan_en (1'b0), .a_men (1'b0), .a_addr ('0), .a_rdata (), .b_men (1'b0), .b_addr ('0), .b_wdata ('0),
    .bist_en (bist_en[1]), .bist_men, .bist_wen, .bist_addr, .bist_wdata (bist_wdata[31:0]),
    .bist_rdata (bist_rdata_hist1), .active (active[1])
  );

  flcs_sram_1p512x32 u_wgt0 (
    .clk, .rst_n, .scan_en (1'b0), .men (1'b0), .wen (1'b0), .addr ('0), .wdata ('0), .bmask ('0), .rdata (),
    .bist_en (bist_en[2]), .bist_men, .bist_wen, .bist_addr, .bist_wdata (bist_wdata[31:0]),
    .bist_rdata (bist_rdata_wgt0), .active (active[2])
  );

  flcs_sram_1p512x32 u_wgt1 (
    .clk, .rst_n, .scan_en (1'b0), .men (1'b0), .wen (1'b0), .addr ('0), .wdata ('0), .bmask ('0), .rdata (),
    .bist_en (bist_en[3]), .bist_men, .bist_wen, .bist_addr, .bist_wdata (bist_wdata[31:0]),
    .bist_rdata (bist_rdata_wgt1), .active (active[3])
  );

  flcs_sram_1p512x64 u_pat (
    .clk, .rst_n, .scan_en (1'b0), .men (1'b0), .wen (1'b0), .addr ('0), .wdata ('0), .bmask ('0), .rdata (),
    .bist_en (bist_en[4]), .bist_men, .bist_wen, .bist_addr, .bist_wdata,
    .bist_rdata (bist_rdata_pat), .active (active[4])
  );

  flcs_sram_1p256x64 u_acc0 (
    .clk, .rst_n, .scan_en (1'b0), .men (1'b0), .wen (1'b0), .addr ('0), .wdata ('0), .bmask ('0), .rdata (),
    .bist_en (bist_en[5]), .bist_men, .bist_wen, .bist_addr (bist_addr[7:0]), .bist_wdata,
    .bist_rdata (bist_rdata_acc0), .active (active[5])
  );

  flcs_sram_1p256x64 u_acc1 (
    .clk, .rst_n, .scan_en (1'b0), .men (1'b0), .wen (1'b0), .addr ('0), .wdata ('0), .bmask ('0), .rdata (),
    .bist_en (bist_en[6]), .bist_men, .bist_wen, .bist_addr (bist_addr[7:0]), .bist_wdata,
    .bist_rdata (bist_rdata_acc1), .active (active[6])
  );

  flcs_sram_1p256x64 u_acc2 (
    .clk, .rst_n, .scan_en (1'b0), .men (1'b0), .wen (1'b0), .addr ('0), .wdata ('0), .bmask ('0), .rdata (),
    .bist_en (bist_en[7]), .bist_men, .bist_wen, .bist_addr (bist_addr[7:0]), .bist_wdata,
    .bist_rdata (bist_rdata_acc2), .active (active[7])
  );

  flcs_sram_1p256x64 u_hst (
    .clk, .rst_n, .scan_en (1'b0), .men (1'b0), .wen (1'b0), .addr ('0), .wdata ('0), .bmask ('0), .rdata (),
    .bist_en (bist_en[8]), .bist_men, .bist_wen, .bist_addr (bist_addr[7:0]), .bist_wdata,
    .bist_rdata (bist_rdata_hst), .active (active[8])
  );

  // ==========================================================================
  // Monitors
  // ==========================================================================

  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // macro accesses per run, and the length of the bist_done pulse
  int accesses [9];
  int done_pulses = 0;
  int run_cycles = 0;

  always @(posedge clk) begin
    for (int index = 0; index < 9; index++) begin
      if (active[index] === 1'b1) accesses[index]++;
    end
    if (bist_done === 1'b1) done_pulses++;
    if (bist_busy === 1'b1) run_cycles++;
  end

  // Coupling fault in pat: a write to word 17 sets bit 3 of word 18.
  logic coupling_fault = 1'b0;

  always @(posedge clk) begin
    if (coupling_fault && u_pat.bist_en_reg && u_pat.macro_bist_men && u_pat.bist_wen_reg &&
        u_pat.bist_addr_reg == 9'd17) begin
      u_pat.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[18][3] <= 1'b1;
    end
  end

  // ==========================================================================
  // Runs
  // ==========================================================================

  localparam int DEPTH [9] = '{512, 512, 512, 512, 512, 256, 256, 256, 256};

  task automatic run_bist(input logic [8:0] expected, input string what);
    int guard = 0;
    foreach (accesses[index]) accesses[index] = 0;
    done_pulses = 0;
    run_cycles = 0;
    // driven between edges, as a register in the core would be seen
    @(negedge clk);
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    @(posedge clk);
    check(bist_busy === 1'b1, {what, ": BIST did not start"});
    while (bist_busy !== 1'b0 && guard < 100000) begin
      @(posedge clk);
      guard++;
    end
    repeat (4) @(posedge clk);
    check(guard < 100000, {what, ": BIST never finished"});
    check(done_pulses == 1, $sformatf("%s: %0d done pulses", what, done_pulses));
    check(bist_fail === expected, $sformatf("%s: bist_fail %b, expected %b", what, bist_fail, expected));
    for (int index = 0; index < 9; index++) begin
      check(accesses[index] == 10 * DEPTH[index],
            $sformatf("%s: macro %0d saw %0d accesses, expected %0d", what, index, accesses[index], 10 * DEPTH[index]));
    end
    $display("mbist_tb: %s took %0d cycles, bist_fail %b", what, run_cycles, bist_fail);
  endtask

  initial begin
    #2 rst_n = 1'b0;
    #50 rst_n = 1'b1;
    repeat (5) @(posedge clk);
    check(!$isunknown({bist_busy, bist_done, bist_fail, bist_en, bist_men, bist_wen, bist_addr, bist_wdata}),
          "a BIST output is unknown after reset");

    run_bist(9'b0_0000_0000, "good memories");

    // read data bit 5 of wgt1 stuck at 1
    force u_wgt1.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r[5] = 1'b1;
    run_bist(9'b0_0000_1000, "wgt1 bit 5 stuck at 1");
    release u_wgt1.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r[5];

    // read data bit 47 of acc2 stuck at 0
    force u_acc2.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r[47] = 1'b0;
    run_bist(9'b0_1000_0000, "acc2 bit 47 stuck at 0");
    release u_acc2.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r[47];

    // port A of hist1, the BIST read port, bit 31 stuck at 0
    force u_hist1.u_macro.i_SRAM_2P_behavioral_bm_bist.dr_a_r[31] = 1'b0;
    run_bist(9'b0_0000_0010, "hist1 bit 31 stuck at 0");
    release u_hist1.u_macro.i_SRAM_2P_behavioral_bm_bist.dr_a_r[31];

    coupling_fault = 1'b1;
    run_bist(9'b0_0001_0000, "pat coupling fault");
    coupling_fault = 1'b0;

    // a clean run clears the result
    run_bist(9'b0_0000_0000, "good memories again");

    if (errors == 0) begin
      $display("mbist_tb: %0d checks, 1 passed, 0 failed", checks);
    end else begin
      $display("mbist_tb: %0d checks, 0 passed, 1 failed (%0d errors)", checks, errors);
      $error("mbist_tb failed");
    end
    $finish;
  end

  initial begin
    #10ms;
    $display("mbist_tb: watchdog expired");
    $error("mbist_tb watchdog");
    $finish;
  end

endmodule
